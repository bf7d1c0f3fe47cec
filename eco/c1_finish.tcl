# C1 database from the spliced layout

# Read the spliced layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
  read_lef $lef
}
read_def $::env(C1_SPLICED_DEF)

# Connect the supplies, as every stage does
global_connect

# Write the database that the final report reads
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "C1 finish: [llength [[ord::get_db_block] getInsts]] instances, [llength [[ord::get_db_block] getNets]] nets"
