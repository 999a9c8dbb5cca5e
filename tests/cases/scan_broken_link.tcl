read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set chain $::env(CASE_CHAIN)

# CHAIN MEMBERS
set members {}
set chain_list [open $::env(SCAN_CHAINS)]
foreach line [split [read $chain_list] "\n"] {
  if {[regexp {^\s*(\d+)\s+\S+\s+\d+\s+(\S+)\s*$} $line -> number name] && $number == $chain} {
    lappend members $name
  }
}
close $chain_list
if {[llength $members] < 3} {
  error "chain $chain has [llength $members] flops in $::env(SCAN_CHAINS)"
}

# The list may give bracketed names with or without their escapes.
proc find_flop {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

# BROKEN LINK
# The flop in the middle of the chain takes its scan input from the flop two
# places back, so the chain comes out one flop short.
set position [expr {[llength $members] / 2}]
set victim [find_flop $block [lindex $members $position]]
set source [find_flop $block [lindex $members [expr {$position - 2}]]]
set scan_data [$victim findITerm SCD]
$scan_data disconnect
$scan_data connect [[$source findITerm Q] getNet]
puts "chain $chain: [$victim getName] (position $position) now shifts from [$source getName]"

write_db $::env(CASE_DB)
