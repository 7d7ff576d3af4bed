# METAL-ONLY CHANGE OF RELEASE 1.4
# eco/rtl.patch as gates on release 1.3's layout, which make rebuilds and checks by its final DEF's MD5.
# flow/eco_spares.py maps each gate onto a spare cell of the nearest group that holds a cell for its function.
# An operand is INSTANCE/PIN (the net on that pin in release 1.3), a net made by an earlier gate, or high/low
# (a tie of the chosen group).
#
# Names of release 1.3's synthesized logic, from its final netlist:
#   _063025_/Y  nor4 over the hop copy of GATE: gate_off = (GATE == 0)
#   _063026_/Y  gap = GATE != 0 and (fifo_recentre or ref_missing)
#   _071591_/Y  reacquire_due = rejected_count >= H
#   _073183_    inverter of tracking for the seed, delay, count, flag and tracking next-state logic
#   _074343_    nand4 of tracking, warm and measurement_valid for the state and done next-state logic
#   _074355_, _074358_  the count's clear (gap or seed) into its next-state logic
#   _075825_    tracking's next-state logic, whose A1 is the clause of a count of at least H

# COUNT NONZERO
count_zero_01 = nor(u_core.u_drift_tracker.rejected_count[0]$_DFFE_PP0P_/Q, u_core.u_drift_tracker.rejected_count[1]$_DFFE_PP0P_/Q)
count_zero_23 = nor(u_core.u_drift_tracker.rejected_count[2]$_DFFE_PP0P_/Q, u_core.u_drift_tracker.rejected_count[3]$_DFFE_PP0P_/Q)
count_zero_45 = nor(u_core.u_drift_tracker.rejected_count[4]$_DFFE_PP0P_/Q, u_core.u_drift_tracker.rejected_count[5]$_DFFE_PP0P_/Q)
count_zero_67 = nor(u_core.u_drift_tracker.rejected_count[6]$_DFFE_PP0P_/Q, u_core.u_drift_tracker.rejected_count[7]$_DFFE_PP0P_/Q)
count_nonzero_low = nand(count_zero_01, count_zero_23)
count_nonzero_high = nand(count_zero_45, count_zero_67)
count_nonzero = or(count_nonzero_low, count_nonzero_high)

# TRACKING AS KEPT
# tracking_kept = tracking or (gate_off and count_nonzero)
tracking_dropped_n = aoi21(_063025_/Y, count_nonzero, u_core.u_drift_tracker.tracking$_DFFE_PP0P_/Q)
tracking_kept = inv(tracking_dropped_n)

# COUNT CLEAR AND DUE CLAUSE
count_clear_gap = or(_063026_/Y, _063025_/Y)
due_gated = andnot(_071591_/Y, _063025_/Y)

# LOADS
# Each pin leaves its net for the named one.
load _073183_/A tracking_kept
load _074343_/C tracking_kept
load _074355_/B count_clear_gap
load _074358_/B count_clear_gap
load _075825_/A1 due_gated

# REVISION 0x04
# Each bit's load moves to the other cell of its pair.
revision 0 low
revision 1 low
revision 2 high
