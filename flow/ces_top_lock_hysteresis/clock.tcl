# ces_top release 1.1: the clock settings of ces_top
source flow/ces_top/clock.tcl
