set iprx_mode func
source [file join [file dirname [info script]] iprx.sdc]
