# every flop becomes its mux-D scan twin of the same size and Vt; SI is stitched after the first global placement
source [file join [file dirname [info script]] spare_cells.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "no scan twin for [$master getName]"
  }

  # swapMaster refuses masters with more pins, so the flop is rebuilt under its own name; a spare flop's
  # kept nets are opened while its pins move, and the new flop is kept like the old one
  set name [$inst getName]
  set kept [$inst isDoNotTouch]
  set nets {}
  set kept_nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    dict set nets $pin $net
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend kept_nets $net
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  $inst rename ${name}__old
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan setDoNotTouch $kept
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  incr swapped
}

# the rows must hold the larger cells; a plain flop left over would break a chain
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 903 "$plain flops have no scan twin"
}

# clock gates open in shift through their test enable; the SRAM gates keep scan_mode, which holds them open
# through capture too, and the spare gates keep their test enable tied low, since their enable is tied high
set scan_mode [$block findNet scan_mode]
set gates 0
set sram_gates 0
set spare_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq $scan_mode} {
      incr sram_gates
      continue
    }
    if {[spare_cluster $inst] ne ""} {
      incr spare_gates
      continue
    }
    if {[$enable getNet] ne $scan_enable} {
      $enable disconnect
      $enable connect $scan_enable
    }
    incr gates
  }
}
utl::info FLW 904 "scan: $swapped flops swapped, $gates clock gates on scan_en, $sram_gates SRAM gates on scan_mode,\
  $spare_gates spare gates left tied"
