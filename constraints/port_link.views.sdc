# Port link partition, functional mode for timing views

# Read the functional constraints without their drivers.
set ::port_link_views 1
source [file join [file dirname [info script]] port_link.func.sdc]
set ::port_link_views 0
