# Top hand-off views

# The top takes its views the same way as the slice
source flow/hiz_slice/views.tcl
