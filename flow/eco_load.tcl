source flow/setup.tcl

# the spliced DEF becomes the database that the final stage reads
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
puts "eco load: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
write_db $::env(FLOW_RESULTS)/7_3_eco.odb
