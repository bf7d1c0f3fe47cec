# C0 global route completion

set hook_dir [file dirname [file normalize [info script]]]

# Keep the spare flops again after the repair
source [file join $hook_dir spare_flops.tcl]
puts "Spares: [keep_spare_flops [ord::get_db_block]] spare flops checked and marked dont_touch"

source [file join $hook_dir .. flow post_grt.tcl]
