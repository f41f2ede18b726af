# rbd ECO

error "flow/rbd/eco.tcl: no ECO is defined yet"
