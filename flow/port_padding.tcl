# port buffers keep two sites free on each side: the pin buses arrive at about half a micron, and
# abutted buffers left the router no way into their pins
set port_buffers [get_cells -quiet {input* output*}]
if {[llength $port_buffers] == 0} {
  error "port padding: no port buffers found"
}
set_placement_padding -instances $port_buffers -left 2 -right 2
