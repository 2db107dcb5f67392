# Power of one stage's layout at TT, by the layout tool's own report, for judging a layout before sign-off. The
# inputs toggle at the tool's default rate, so a figure counts only against a layout whose sign-off power is known.
source flow/settings.tcl

set stage $::env(POWER_STAGE)
foreach lib [corner_libs TT] { read_liberty $lib }
foreach lib $::sram_libs { read_liberty $lib }
read_db $build_dir/$stage/$design.odb
read_sdc constraints/func.sdc
set_wire_values
estimate_parasitics -placement
set_power_activity -input -activity 0.1
report_power
