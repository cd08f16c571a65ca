# csc_slice, 1.1 GHz speed grade: the constraints of csc_slice.sdc at a core period of 909 ps (ps, fF)
# Every budget that follows the period scales with it there.
set ::csc_core_period 909.0
source [file join [file dirname [file normalize [info script]]] csc_slice.sdc]
