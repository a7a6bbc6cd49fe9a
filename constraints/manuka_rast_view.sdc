# manuka_rast constraints for its timing models, without port drivers

# The block's constraints are read with set_driving_cell set aside, since
# write_timing_model would count the driver's delay into every arc, clock
# port included
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] manuka_rast.sdc]
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
