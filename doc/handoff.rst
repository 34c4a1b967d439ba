.. ======================================================================
.. handoff.rst
.. Hand-off views of the eq_top macro
.. ======================================================================

===================================
Sneezeweed-EQ Hand-off Views
===================================

1. Files
========

``eq_top`` is an ASAP7 macro of 549.504 um by 188.190 um that holds sixteen
copies of the hardened tile ``eq_tile`` (``u_tile_x0`` to ``u_tile_x7`` and
``u_tile_y0`` to ``u_tile_y7``), eight ``fakeregfile_64x64`` and one
``fakeram_256x64`` memory. Its clocks are ``clk`` (714 ps) and ``aclk``
(1,428 ps). ``make handoff`` writes the files below into
``build/handoff/`` from the routed build, and never runs a layout stage.

.. table:: Hand-off files

   ================================  ==============================================
   File                              Contents
   ================================  ==============================================
   ``eq_top.gds``                    final layout with the tiles and fill merged
   ``eq_top.lef``                    abstract: outline, pins, obstructions, supply
   ``eq_top_SS.lib`` and TT, FF      timing views, one per corner
   ``eq_top.v``, ``eq_top.spef``     routed macro and its parasitics
   ``eq_tile.v``, ``eq_tile.spef``   routed tile and its parasitics
   ``eq_top_func_SS.sdc`` and TT, FF  stand-alone constraints, functional mode
   ``eq_top_shift_SS.sdc`` and TT, FF stand-alone constraints, scan shift
   ``eq_top_pins.csv``               pin plan with clocks and budgets
   ``eq_top_clock_latency.txt``      clock insertion per corner and clock
   ``README.rst``                    this note
   ``MANIFEST``                      size, SHA-256 and writing commit of each file
   ================================  ==============================================

Each file is copied or derived from the build as it stands. A source that
is missing, or older than the database it was written from, stops the
hand-off with a message that names it.

2. Flat Timing
==============

The macro's netlist instantiates the tile, so its routed netlist and
parasitics go along. One set of parasitics serves every corner. A flat
timing run reads the standard cells of its corner and the two memory
views, both netlists with the tile first, the macro's parasitics, and the
tile's parasitics once under every tile instance. The tile's Liberty view
must not be read in the same run, because it would stand in for the
tile's netlist. An OpenSTA session at one corner reads as follows.

.. code-block:: tcl

   foreach lib $corner_libs {
       read_liberty $lib
   }
   read_liberty fakeregfile_64x64.lib
   read_liberty fakeram_256x64.lib
   read_verilog eq_tile.v
   read_verilog eq_top.v
   link_design eq_top
   read_spef eq_top.spef
   foreach tile [get_cells -filter "ref_name == eq_tile" *] {
       read_spef -path [get_full_name $tile] eq_tile.spef
   }
   read_sdc eq_top_func_SS.sdc

OpenSTA reads a parasitic node ``name:n`` as a pin of the instance
``name`` where such an instance exists, and drops the node. When a net of
``eq_top.spef`` bears the name of an instance, that instance must be
renamed in copies of both files before they are read.

The memories have typical views only. The SDC derates their cells by 10%
each way, which stands in for their corners.

3. Constraints
==============

The stand-alone SDC of each mode and corner is the project's own, read by
OpenSTA on the routed macro with the tiles and memories as their Liberty
views and the clock tree built, and written out whole with
``write_sdc``. It sources no file and reads no variable. A comment block
at its head says how it was derived.

The port budgets count from the clock pin of one reference register per
clock and corner, whose arrival lies nearest the mean arrival over the
macro's own registers at that corner. Each corner therefore has a file
of its own, and a run at SS must read the SS file. In the SDC the
budgets appear as ``-reference_pin``, and the registers are named in its
header. Note that timers differ in which arrival of the reference pin
they take. OpenSTA captures an output's setup check at the pin's late
arrival and its hold check at the early one, without common-path
credit. The flow's own timer captures setup at the early arrival and
credits the common path, which reads the outputs up to 45 ps more
pessimistic.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded as
in the macro's sign-off (10 fF, 5 fF on the exchange outputs). The
Liberty views were written without the drivers, so a chip that times the
macro in place replaces those lines with its own. Each input budget is
set by one ``-min`` and one ``-max`` line with ``-add_delay``. OpenSTA
can crash after an input delay with a reference pin is replaced or unset,
so a budget is changed by editing its line.

``make handoff-check-sdc`` times the routed macro with its parasitics,
once under the project's SDC and once under the stand-alone one of the
same corner, in both modes at SS and FF. The setup and hold slack of every port, rising and
falling, must agree within 0.1 ps, and a port timed under one SDC only
fails the check. ``make handoff-check-sdc-bad`` raises one exchange
output's budget by 10 ps in a copy of the SDC and passes only when the
check fails on that port alone.

4. Pin Plan
===========

``eq_top_pins.csv`` has one row per signal pin, ordered by edge (bottom,
right, top, left) and along each edge from the lower-left corner. The
supply pins are left out. Its columns are listed below.

.. table:: Pin plan columns

   ======================  ====================================================
   Column                  Contents
   ======================  ====================================================
   ``pin``                 port name
   ``direction``           input or output
   ``edge``                edge whose outline the pin shape touches
   ``layer``               layer of that shape
   ``offset_um``           centre of the shape along its edge
   ``width_um``            extent of the shape along its edge
   ``x_um``, ``y_um``      centre of the shape
   ``<mode>_clock``        clock of the port's budget, or the clock it sources
   ``<mode>_max_ps``       setup budget (input or output delay)
   ``<mode>_min_ps``       hold budget
   ``<mode>_notes``        case analysis and exceptions on the port
   ======================  ====================================================

The clock and budgets are read from the stand-alone SDC of each mode, and
the table is not written when a signal pin has no budget.

5. Clock Latency
================

``eq_top_clock_latency.txt`` gives the rising-edge clock arrival of each
group below at SS, TT and FF, as minimum, mean and maximum. The figures
come from flat timing of the routed macro with every tile's netlist and
parasitics, under the functional SDC without its port drivers, as the
Liberty views were written. Each arrival is midway between the early and
late arrival, counted from the macro's own clock pin, without the source
latency that the SDC gives ``aclk`` for the chip's divider.

.. table:: Clock groups

   ==================  ==========================================================
   Group               Clock pins
   ==================  ==========================================================
   registers           every flip-flop of the clock, the tiles' included
   tile pins           first clock cell behind each tile's ``clk`` pin
   left exchange       registers that launch ``xl_dout`` or capture ``xl_din``
   right exchange      registers that launch ``xr_dout`` or capture ``xr_din``
   reference           the register that the clock's port budgets count from
   ==================  ==========================================================

The chip balances the four copies on the ``clk`` arrival at the ``clk``
reference register, because every ``clk`` port budget counts from that
pin. It lies within a few ps of the mean over every register, and the
report gives it per corner. ``aclk`` reaches neither the tiles nor the
exchange registers.

6. Checks
=========

``make handoff`` checks the copied views and lists every verdict in the
manifest. It fails when one of them fails, once the manifest is written.

.. table:: Checks of the views

   ================  ===========================================================
   Check             Passes when
   ================  ===========================================================
   gds cells         the GDS has one top cell ``eq_top``, and ``eq_tile`` (16),
                     ``fakeregfile_64x64`` (8) and ``fakeram_256x64`` (1) are
                     placed and hold geometry
   lef abstract      ``CLASS BLOCK``, origin 0 0, a size equal to the DEF's die
                     area, every signal pin with a direction and a shape on M1
                     to M7 inside the outline, an obstruction on each of M1 to
                     M7, and ``VDD`` and ``VSS`` with shapes on M8 and M9
   pin match         every exchange pin of one edge has its partner at the same
                     offset and layer on the other edge (56 bits each bus)
   ================  ===========================================================

The kit has no layout of the two memories, so the flow writes them into
the GDS as empty cells. The gds cells check fails on them until their
layout is merged.
