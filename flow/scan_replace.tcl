# SCAN SWAP
# Every flop becomes its scan twin under the same name (dfrtp_1 to sdfrtp_1).
# SCE joins scan_en here, and SCD is joined when the chains are stitched after
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {![regexp {^sky130_fd_sc_hd__(df\w+|edf\w+)$} $name -> kind]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan twin of $name for [$inst getName]"
  }

  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${inst_name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}
utl::info FLW 902 "$swapped flops swapped for scan flops"
