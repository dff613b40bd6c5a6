# the router's own mending of the markers left after fill, and its check of the wiring by metal
set ::route_violations [finish_route]
set ::wiring_faults [check_wiring]
