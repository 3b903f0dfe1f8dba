# Top setup and load fixes

source [file dirname [info script]]/../fix.tcl
