# ==========================================================================
# scan_swap.tcl -- replace every DFFHQN flop by its SDFH scan twin
# ==========================================================================

# scan_replace fails on ASAP7, so the swap is done in the database. SDFH has
# the pins of DFFHQN plus SE and SI, and only QN, like DFFHQN, so D, CLK and
# QN keep their nets. Each SI takes its own flop's QN until the chains are
# stitched, so that no input floats and no tie net fans out to every flop.

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "Scan swap: no SDFH${drive} for [$inst getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 920 "Scan swap: $swapped flops replaced by SDFH."
