read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# NAME CLASHES
# The clock trunk and branch balance buffers are named like the nets that
# they drive, and Verilator rejects an instance and a net of one name. Such
# nets get a suffix in this session only, and the database is not written back.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set suffix 0
  while {[$block findNet "[$inst getName]_net$suffix"] ne "NULL"} { incr suffix }
  $net rename "[$inst getName]_net$suffix"
  incr renamed
}
puts "nets renamed for clashing with an instance: $renamed"

write_verilog $::env(NETLIST)
