# Top constraints for the timing views

# Read the top's constraints without the input drivers, since a driver
# would count into every arc of a view
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/vsch_top.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
