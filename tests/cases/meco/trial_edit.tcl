# Trial edit of the metal-only ECO stage

# Take the spare cells of cluster 2
set nand [$block findInst spare_2_nand2_a]
set flop [$block findInst spare_2_sdfh_a]

# Read one near and one far register output
# The far one, in the output merge 31 um north, makes the stage relay the new branch.
set near [[[$block findInst {u_plane_setup.step_u\[1\]\[24\]$_SDFFE_PP0P_}] findITerm QN] getNet]
set far [[[$block findInst {u_output_merge.row_left\[3\]$_DFFE_PP_}] findITerm QN] getNet]
foreach pin {A B} net [list $near $far] {
  [$nand findITerm $pin] disconnect
  [$nand findITerm $pin] connect $net
}

# Register the gate's output
set result [odb::dbNet_create $block meco_trial_result]
[$nand findITerm Y] connect $result
[$flop findITerm D] disconnect
[$flop findITerm D] connect $result

# Clock the flop from the leaf of its neighbours in plane setup
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [$block findNet clknet_leaf_39__08265_]
