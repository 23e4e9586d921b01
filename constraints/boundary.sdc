# ------------------------------------------------------------------
# boundary.sdc
# Drivers and loads on every port
# ------------------------------------------------------------------

# Timing models are written with port_drivers at 0, since a model writer
# may count the driver's delay into each of its arcs.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
