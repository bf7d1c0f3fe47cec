# C0 spare flops released for the timing ECO

read_db $::env(ESKER_RELEASE_ODB)
source [file join [file dirname [file normalize [info script]]] spare_flops.tcl]
puts "Spares: [release_spare_flops [ord::get_db_block]] spare flops released for the timing ECO"
write_db $::env(ESKER_RELEASED_ODB)
