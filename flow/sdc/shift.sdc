set iprx_mode shift
source [file join [file dirname [info script]] iprx.sdc]
