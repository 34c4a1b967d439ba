# Hand-off of an ECO release (1.1 or 1.2) against release 1.0, file by file
eq_top.gds                changed  the 1.0 macro with the edited tile in all sixteen places
eq_top.lef                equal
eq_top_SS.lib             changed  written with the edited tile's timing views and netlist
eq_top_TT.lib             changed  written with the edited tile's timing views and netlist
eq_top_FF.lib             changed  written with the edited tile's timing views and netlist
eq_top.v                  equal
eq_top.spef               equal
eq_tile.v                 changed  the edited tile's netlist
eq_tile.spef              changed  the edited tile's parasitics
README.rst                equal
eq_top_func_SS.sdc        changed  the header comment, which names the ECO build's path to the macro's netlist; the writer may also give two equal derate lines of a memory in another order
eq_top_func_TT.sdc        changed  the header comment, which names the ECO build's path to the macro's netlist; the writer may also give two equal derate lines of a memory in another order
eq_top_func_FF.sdc        changed  the header comment, which names the ECO build's path to the macro's netlist; the writer may also give two equal derate lines of a memory in another order
eq_top_shift_SS.sdc       changed  the header comment, which names the ECO build's path to the macro's netlist; the writer may also give two equal derate lines of a memory in another order
eq_top_shift_TT.sdc       changed  the header comment, which names the ECO build's path to the macro's netlist; the writer may also give two equal derate lines of a memory in another order
eq_top_shift_FF.sdc       changed  the header comment, which names the ECO build's path to the macro's netlist; the writer may also give two equal derate lines of a memory in another order
eq_top_pins.csv           equal
eq_top_clock_latency.txt  changed  clock arrivals over the edited tile's registers, and the build's path in its header
