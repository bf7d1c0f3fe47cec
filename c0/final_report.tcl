# C0 final report setup

set hook_dir [file dirname [file normalize [info script]]]

# Keep the spare flops in the final database
# The timing ECO repairs a copy with the flops released.
source [file join $hook_dir spare_flops.tcl]
puts "Spares: [keep_spare_flops [ord::get_db_block]] spare flops checked and marked dont_touch"

source [file join $hook_dir .. flow top_layer_rc.tcl]
