# Clock arrivals and clock wires under each parasitic model
#
# Writes, for every pin on a clock net, its clock arrival under each model
# named in CW_MODELS. clock_wire_shapes.py adds the routed wires, and
# clock_wires.py compares the models.
#   m5    placement estimate with the flow's clock wire RC (CLOCK_WIRE_LAYER)
#   grt   estimate from the global route guides stored in the database
#   spef  the parasitics in CW_SPEF
#   rcx   the flow's extraction, written to CW_SPEF
#   alone a global route of the clock nets alone, the signal nets set
#         special for it, as a bound on what routing the clock first gives
#   first the clock nets routed alone, then every signal net routed
#         incrementally around them
# One corner (CW_CORNER, slow or fast) is loaded, as the sign-off timing
# loads one at a time.

proc progress {message} {
  puts "progress: $message"
  flush stdout
}

suppress_message STA 1212
suppress_message STA 1140
set corner $::env(CW_CORNER)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
progress "reading $::env(CW_DB)"
read_db $::env(CW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the built tree as the clock check does
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set output [open $::env(CW_OUTPUT) w]
proc emit {args} {
  puts $::output [join $args "\t"]
}

# The clock nets, with their driver first
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets $net
}
progress "[llength $clock_nets] clock nets"

# Net summary: driver, loads, bounding box of the pins
foreach net $clock_nets {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    set driver [$bterm getName]
  }
  set box [$net getTermBBox]
  emit net [$net getName] $driver $loads [format %.2f [expr {double([$box dx]) / $dbu}]] \
    [format %.2f [expr {double([$box dy]) / $dbu}]]
}

# Arrival at every pin of the clock nets, midway between early and late,
# for the rising edge at the port
proc emit_arrivals {model} {
  sta::worst_slack_cmd max
  set count 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "CLOCK"} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      set vertex [lindex [$pin vertices] 0]
      if {$vertex eq ""} continue
      set role [expr {[sta::pin_direction $pin] eq "output" ? "driver" : "load"}]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
        emit arrival $model [$db_net getName] [get_full_name $pin] $role $clock \
          [format %.2f [expr {[dict get $corners $::corner] * 1e12}]]
        incr count
      }
    }
  }
  progress "model $model: $count pin arrivals"
}

foreach model $::env(CW_MODELS) {
  switch -- $model {
    m5 {
      estimate_parasitics -placement
    }
    grt {
      if {[catch {estimate_parasitics -global_routing} message]} {
        emit model grt failed [string map {"\n" " "} $message]
        progress "model grt: $message"
        continue
      }
    }
    spef {
      read_spef -corner $corner $::env(CW_SPEF)
    }
    rcx {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $::env(CW_SPEF)
      read_spef -corner $corner $::env(CW_SPEF)
    }
    alone {
      set hidden {}
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          $net setSpecial
          lappend hidden $net
        }
      }
      source $::env(FLOW_DIR)/scripts/route_layers.tcl
      global_route
      estimate_parasitics -global_routing
      foreach net $hidden {
        $net clearSpecial
      }
    }
    first {
      set hidden {}
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          $net setSpecial
          lappend hidden $net
        }
      }
      source $::env(FLOW_DIR)/scripts/route_layers.tcl
      global_route
      global_route -start_incremental
      foreach net $hidden {
        $net clearSpecial
        set pin [lindex [$net getITerms] 0]
        if {$pin ne ""} {
          $pin disconnect
          $pin connect $net
        }
      }
      global_route -end_incremental -congestion_report_file $::env(CW_OUTPUT).congestion.rpt
      estimate_parasitics -global_routing
    }
    default {
      error "unknown model $model"
    }
  }
  emit model $model done
  emit_arrivals $model
}
emit end
close $output
progress "wrote $::env(CW_OUTPUT)"
