# ----------------------------------------------------------------
# timing_reports.tcl
# Timing of reports, flat timing and timing views as sign-off reads it
# ----------------------------------------------------------------

# laypnr lets inputs of a gate that carry one signal switch together
# (set_joint_inputs 1, its default), which shortens early delays. The
# sign-off timer and the open timer time such inputs one by one. On
# the tile's hold path from cfg_train_len[3] at SS, OAI32xp33 _35792_
# (B1 to Y, rising) read 24.9 ps in laypnr, with 14.4 ps taken off for
# inputs switching together, against 38.5 ps in the open timer and
# 38.6 ps from the cell's tables, so the view was 10.1 ps pessimistic
# on that arc. Repair sessions keep the default, which pads hold on
# the safe side.
set_joint_inputs 0
