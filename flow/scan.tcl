set block [ord::get_db_block]

# SYNCHRONIZERS
# Synchronizer stages (stage_first, stage_second in both wrappers) never go on
# a chain, so they are kept out of the swap.
set kept_flops {}
foreach inst [$block getInsts] {
  if {[regexp {stage_(first|second)} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend kept_flops $inst
    $inst setDoNotTouch 1
  }
}

# SCAN FLOPS
scan_replace

foreach inst $kept_flops {
  $inst setDoNotTouch 0
}

# scan_replace picks the twin with an inverted output (sdfrbp, sedfxbp). Each
# one whose Q_N drives nothing is rebuilt on the smaller single-output twin.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__s[a-z]*)bp_([0-9])$} $master_name -> stem drive]} continue
  set twin [$db findMaster ${stem}tp_$drive]
  if {$twin eq "NULL" || [[$inst findITerm Q_N] getNet] ne "NULL"} continue
  set name [$inst getName]
  set replacement [odb::dbInst_create $block $twin ${name}_twin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "Q_N"} {
      [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $replacement rename $name
}

# SCAN INPUTS
# Until the chains are stitched, every scan enable follows scan_en and every
# scan input takes the flop's own Q. Nothing floats and no cell is added, and
# the scan input sees the short local path that a chain will give it. Its D
# net would do neither: the SCD setup check has no condition on SCE, so it
# would time every D path again against a larger setup time.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL" || [$enable getNet] ne "NULL"} continue
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_q"]
  }
  $enable connect $scan_enable
  $data connect [$output getNet]
}
