# usage: HANDOFF_MODE is func or shift
source flow/settings.tcl

set mode $::env(HANDOFF_MODE)
set ::timing_role slow
set ::clock_tree_built 1
set handoff_dir $build_dir/handoff

# The port budgets are resolved at SS, where the block was closed for setup: each counts from the register
# clock pin whose arrival lies nearest the mean of its clock.
read_corner SS
read_db $build_dir/final/$design.odb
read_spef $handoff_dir/$design.spef
read_sdc constraints/$mode.sdc

set sdc $handoff_dir/$design.$mode.sdc
write_sdc $sdc
set arrivals [lmap clock {clk reg_clk} { format "%s %.1f ps" $clock [mean_clock_arrival $clock] }]

set handle [open $sdc]
set text [read $handle]
close $handle
set handle [open $sdc w]
puts $handle "# $design, $mode mode, written at SS with the aged set-up of the slow corner (derates below)"
puts $handle "# mean clock arrival at the registers at SS: [join $arrivals {, }]"
puts -nonewline $handle $text
close $handle
puts "sdc: $mode, [llength [split $text \n]] lines, mean clock arrival at SS: [join $arrivals {, }]"
