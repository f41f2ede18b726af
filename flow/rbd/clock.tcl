# rbd clock tree

error "flow/rbd/clock.tcl: the clock tree stage is not written yet"
