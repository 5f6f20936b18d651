# ECO check cases

# Writes small databases into CBN_CASES: a start with one SRAM, a supply grid and hold buffers, an
# ECO result that only adds cells, and broken copies for each check
set folder $::env(CBN_CASES)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Build the start: a die, an SRAM, logic and hold buffers, and a grid of rails and straps
proc cbn_case_start {} {
  set db [ord::get_db]
  set tech [$db getTech]
  set chip [odb::dbChip_create $db $tech]
  set block [odb::dbBlock_create $chip cases]
  $block setDieArea [odb::new_Rect 0 0 1000000 600000]
  set sram [odb::dbInst_create $block [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] u_macro]
  $sram setLocation 20000 20000
  $sram setPlacementStatus FIRM
  for {set index 0} {$index < 200} {incr index} {
    set cell [odb::dbInst_create $block [$db findMaster sg13g2_nand2_1] logic$index]
    $cell setLocation [expr {700000 + 4800 * ($index % 20)}] [expr {20000 + 3780 * ($index / 20)}]
    $cell setPlacementStatus PLACED
  }
  for {set index 0} {$index < 2} {incr index} {
    set cell [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] u_core/hold$index]
    $cell setLocation [expr {700000 + 9600 * $index}] 40000
    $cell setPlacementStatus PLACED
  }
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set swire [odb::dbSWire_create $net ROUTED]
    set offset [expr {$type eq "POWER" ? 0 : 37800}]
    odb::dbSBox_create $swire [$tech findLayer Metal1] 0 [expr {18000 + $offset}] 1000000 [expr {18440 + $offset}] FOLLOWPIN
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] [expr {600000 + $offset}] 0 [expr {602200 + $offset}] 600000 STRIPE
  }
  return $block
}

# Write one case and start afresh
proc cbn_case_write {name} {
  write_db $::folder/$name.odb
  puts "cases: wrote $name.odb"
}

# start, and an ECO result with one more hold buffer and a resized gate
set block [cbn_case_start]
cbn_case_write start
set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] u_core/hold2]
$cell setLocation 720000 40000
$cell setPlacementStatus PLACED
[$block findInst logic3] swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
cbn_case_write good

# a moved SRAM
set sram [$block findInst u_macro]
$sram setPlacementStatus PLACED
$sram setLocation 25000 20000
cbn_case_write moved_macro
$sram setLocation 20000 20000
$sram setPlacementStatus FIRM

# a strap cut short
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} { odb::dbSBox_destroy $box }
  }
  odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer TopMetal1] 600000 0 602200 500000 STRIPE
}
cbn_case_write cut_strap

# hold buffers over the limit: most of the logic turned into delay cells
set index 0
foreach inst [$block getInsts] {
  if {[string match logic* [$inst getName]] && [incr index] <= 30} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] u_core/hold[expr {100 + $index}]]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
  }
}
cbn_case_write hold_heavy
