# C0 global route setup

set hook_dir [file dirname [file normalize [info script]]]
source [file join $hook_dir .. flow grt.tcl]

# Release the spare flops for the repair after global routing
source [file join $hook_dir spare_flops.tcl]
puts "Spares: [release_spare_flops [ord::get_db_block]] spare flops released for timing repair"
