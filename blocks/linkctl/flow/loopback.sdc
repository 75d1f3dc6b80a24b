# Link controller constraints, loopback mode

set ::linkctl_mode loopback
source [file join [file dirname [file normalize [info script]]] func.sdc]
