# ----------------------------------------------------------------
# scan.tcl
# Swap of the macro's flops to scan flops
# ----------------------------------------------------------------

source flow/eq_top/setup.tcl

open_stage 2_2_pdn
run_hook scan

top_swap_flops $scan_twins

# ================================================================
# Reset synchronizers stay plain
# ================================================================

# The two stages behind each reset pin are found by connectivity and
# given back their plain flops, so that no chain passes through a
# synchronizer.
set plain_twins [dict create]
dict for {plain scan} $scan_twins {
    dict set plain_twins $scan $plain
}

set channel [open [report_file 2_3_synchronizers.txt] w]
foreach inst [top_synchronizer_flops {rst_n s_axi_aresetn}] {
    regexp {^([^_]+)_(.+)$} [[$inst getMaster] getName] -> base suffix
    set plain [[ord::get_db] findMaster [dict get $plain_twins $base]_$suffix]
    set inst [scan_replace_master $inst $plain]
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel

save_stage 2_3_scan
