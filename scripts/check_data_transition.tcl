# Data transition check

set script [file normalize [info script]]
set root [file normalize [file join [file dirname $script] ..]]
source $root/flow/settings.tcl
set signoff_config signoff/beaminster_sf_b.toml
set shown_pins 5

proc fail {rule text} {
  incr ::failures
  puts "FAIL $rule: $text"
}
proc pass {rule text} {
  puts "ok   $rule: $text"
}
proc note {rule text} {
  puts "note $rule: $text"
}

# Stop with a failure when the input cannot be read
proc stop {text} {
  puts "FAIL input: $text"
  puts "check_data_transition FAIL"
  exit 1
}

if {![info exists ::env(CHECK_DB)]} { stop "CHECK_DB is not set" }
set database $::env(CHECK_DB)
if {![file exists $database]} { stop "no database $database" }
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]

# Time one mode at one corner and print its figures, when called for one
if {[info exists ::env(CHECK_MODE)]} {
  source $root/flow/load.tcl
  set_thread_count [expr {min($threads, 4)}]
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  set limit $::env(CHECK_LIMIT)
  read_views $corner
  read_db $database
  foreach sdc $::env(CHECK_SDC) { read_sdc $root/$sdc }
  if {![llength [all_clocks]]} { error "the constraints of $mode define no clock" }
  if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-15} { error "the time unit is not 1 ps" }
  source $rc_tcl
  set_wire_rc -clock -layer $clock_wire_layer

  # Annotate the sign-off parasitics of this corner, or estimate them. The clocks are
  # propagated first, because the estimate leaves the nets of an ideal clock without wires.
  set_propagated_clock [all_clocks]
  if {$spef_dir ne ""} {
    set spef [file join $spef_dir $corner.spef]
    if {![file exists $spef]} { error "no parasitics $spef" }
    read_spef $spef

    # Require parasitics on every driver that has a load. Unread input ports have no wire.
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set lines [split [string trim $annotation] \n]
    if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
      error "report_parasitic_annotation printed no count of unannotated drivers"
    }
    set block [ord::get_db_block]
    set unloaded 0
    foreach name [lrange $lines 1 $unannotated] {
      set name [string trim $name]
      set bterm [$block findBTerm $name]
      set driver [expr {$bterm ne "NULL" ? $bterm : [$block findITerm $name]}]
      if {$driver eq "NULL"} { error "report_parasitic_annotation names $name, which is no pin or port" }
      set net [$driver getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { incr loads } }
      }
      if {$loads} { error "$spef leaves the driver $name without parasitics" }
      incr unloaded
    }
    if {$unloaded != $unannotated} { error "read $unloaded of $unannotated unannotated drivers" }
    if {![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
      error "report_parasitic_annotation printed no count of partially unannotated drivers"
    }
    if {$partial} { error "$spef leaves $partial drivers partly without parasitics" }
    puts "note parasitics_${mode}_$corner: read $spef, every driver with a load annotated ($unannotated without one)"
  } else {
    estimate_parasitics -placement
    puts "note parasitics_${mode}_$corner: estimated from placement, because CHECK_SPEF_DIR is not set"
  }

  # Mark the pins on every net that the tree builder or the flow marked as a clock net
  set marked {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] { dict set marked $iterm 1 }
  }

  # Read the worst transition at every pin and port outside the clock network
  set marked_pins 0
  set timer_pins 0
  set data_pins 0
  set over {}
  set slew_max 0
  set slew_pin {}
  foreach pin [get_pins -hierarchical *] {
    if {[dict exists $marked [sta::sta_to_db_pin $pin]]} {
      incr marked_pins
      continue
    }
    if {[sta::is_clock $pin]} {
      incr timer_pins
      continue
    }
    incr data_pins
    set slew [get_property $pin slew_max]
    if {$slew > $limit} { lappend over [list $slew [get_full_name $pin]] }
    if {$slew > $slew_max} {
      set slew_max $slew
      set slew_pin [get_full_name $pin]
    }
  }
  foreach port [get_ports *] {
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr marked_pins
      continue
    }
    if {[sta::is_clock [sta::get_port_pin $port]]} {
      incr timer_pins
      continue
    }
    incr data_pins
    set slew [get_property $port slew_max]
    if {$slew > $limit} { lappend over [list $slew [get_full_name $port]] }
    if {$slew > $slew_max} {
      set slew_max $slew
      set slew_pin [get_full_name $port]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 $shown_pins-1] {
    puts [format "over %.1f ps at %s" {*}$item]
  }
  puts [list figures $mode $corner $data_pins $marked_pins $timer_pins $slew_max $slew_pin [llength $over]]
  exit 0
}

# Read the modes and their constraints from the sign-off configuration
if {[catch {exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    for mode in tomllib.load(file).get("mode", []):
        print(mode["name"], *mode["sdc"])
} $root/$signoff_config} modes]} {
  stop "cannot read the modes of $signoff_config: $modes"
}
set modes [split [string trim $modes] \n]
if {![llength $modes]} { stop "$signoff_config names no mode" }

# Take each mode's data limit from the last set_max_transition on the design in its constraints
set limits {}
foreach line $modes {
  set sdc_files [lassign $line mode]
  foreach sdc $sdc_files {
    if {![file exists $root/$sdc]} { stop "no constraints $sdc for mode $mode" }
    set file [open $root/$sdc]
    foreach text [split [read $file] \n] {
      if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]\s*$} $text -> value]} {
        dict set limits $mode [list $value $sdc]
      }
    }
    close $file
  }
  if {![dict exists $limits $mode]} { stop "the constraints of mode $mode set no transition limit on the design" }
  lassign [dict get $limits $mode] value source
  note limit_$mode "$value ps, set_max_transition on the design in $source, the last of [join $sdc_files {, }]"
}

# Time each mode and corner in a session of its own, so that no delays carry over
set failures 0
foreach line $modes {
  set sdc_files [lassign $line mode]
  set limit [lindex [dict get $limits $mode] 0]
  foreach corner $corners {
    set label ${mode}_$corner
    puts "timing $mode at $corner"
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_SDC) $sdc_files
    set ::env(CHECK_LIMIT) $limit
    set figures {}
    if {[catch {exec openroad -no_init -exit $script 2>@1} output]} {
      puts [join [lrange [split $output \n] end-10 end] \n]
      fail input "the session for $mode at $corner did not finish"
      continue
    }
    foreach text [split $output \n] {
      if {[string match note* $text]} { puts $text }
      if {[string match over* $text]} { puts "  $text" }
      if {[string match "figures $mode $corner *" $text]} { set figures [lrange $text 3 end] }
    }
    if {![llength $figures]} {
      fail input "the session for $mode at $corner printed no figures"
      continue
    }
    lassign $figures data_pins marked_pins timer_pins slew_max slew_pin over

    # Report the clock network pins left out
    note clock_pins_$label "$marked_pins pins on nets marked as clock nets and $timer_pins more in the\
      timer's clock network left out"

    # Check the data transition
    if {!$data_pins} {
      fail transition_$label "no data pins found"
      continue
    }
    set text [format "%.1f ps at %s, %d of %d data pins over %s ps" $slew_max $slew_pin $over $data_pins $limit]
    if {$over} {
      fail transition_$label $text
    } else {
      pass transition_$label $text
    }
  }
}
foreach name {CHECK_MODE CHECK_CORNER CHECK_SDC CHECK_LIMIT} { unset ::env($name) }

if {$failures} {
  puts "check_data_transition FAIL"
  exit 1
}
puts "check_data_transition PASS"
