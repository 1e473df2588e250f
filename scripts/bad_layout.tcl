source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set skip_liberty 1
source [file join $flow_dir platform.tcl]
source [file join $flow_dir scan.tcl]
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

switch $::env(BAD_KIND) {
  chains {
    # the first scan output's gate sees test_mode through one inverter
    set gate [$block findInst scan_out_gate_0]
    set input [$gate findITerm B]
    set source [$input getNet]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] bad_test_mode_inverter]
    set inverted [odb::dbNet_create $block bad_test_mode_inverted]
    $input disconnect
    $input connect $inverted
    [$inverter findITerm A] connect $source
    [$inverter findITerm Y] connect $inverted
    $inverter setLocation {*}[$gate getLocation]
    $inverter setPlacementStatus PLACED
    puts "bad_layout: scan_out_gate_0 sees [$source getName] through an inverter"
  }
  slvt {
    # one flip-flop, then combinational cells until a third of all are SLVT
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
      }
      lappend cells $inst
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    set flop_done 0
    foreach inst $cells {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
        continue
      }
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} {
        continue
      }
      if {[is_sequential $name]} {
        if {$flop_done} {
          continue
        }
        set flop_done 1
      } elseif {3 * $slvt > [llength $cells]} {
        continue
      }
      $inst swapMaster $twin
      incr slvt
    }
    puts "bad_layout: $slvt of [llength $cells] cells SLVT, a flip-flop among them"
  }
  clocks {
    # the first bank clocked straight from the net of the nearest flip-flop
    set bank {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $bank_master && ($bank eq {} || [$inst getName] < [$bank getName])} {
        set bank $inst
      }
    }
    set clock_iterm [$bank findITerm $macro_clock_pin]
    lassign [$clock_iterm getAvgXY] found x y
    set nearest {}
    foreach inst [$block getInsts] {
      if {![is_scan_flop [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 1]} {
        set nearest [list $inst $distance]
      }
    }
    set net [[[lindex $nearest 0] findITerm CLK] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $net
    puts "bad_layout: [$bank getName] clocked from [$net getName]"
  }
  keepout {
    # an M3 wire across the middle of the keep-out
    set keepout {}
    foreach blockage [$block getBlockages] {
      set keepout [$blockage getBBox]
    }
    set net [odb::dbNet_create $block keepout_intruder]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
    $encoder newPath [[$db getTech] findLayer M3] ROUTED
    $encoder addPoint $x [expr {[$keepout yMin] + $dbu}]
    $encoder addPoint $x [expr {[$keepout yMax] - $dbu}]
    $encoder end
    puts "bad_layout: M3 wire at x [expr {$x / double($dbu)}] um inside the keep-out"
  }
}
write_def $::env(BAD_DEF)
