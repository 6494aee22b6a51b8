set corner $::env(VIEWS_CORNER)
set corners [list $corner]
source flow/scripts/load.tcl
read_db $::env(FLOW_INPUT)
read_spef $::env(VIEWS_SPEF)

# Port delays and loads are left out, because write_timing_model sets them aside and an input
# delay with a reference pin cannot be replaced safely.
set handoff [open $::env(VIEWS_SDC)]
set lines {}
set port_clock {}
foreach line [split [read $handoff] \n] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    dict set port_clock $port $clock
  }
  if {[regexp {^set_(input_delay|output_delay|load) } $line]} {
    continue
  }
  lappend lines $line
}
close $handoff
set output $::env(VIEWS_OUTPUT)
set model_sdc $output.sdc
set file [open $model_sdc w]
puts $file [join $lines \n]
close $file
read_sdc $model_sdc
file delete $model_sdc

write_timing_model -library_name ${top}_$corner -cell_name $top $output.cells
set model [open $output.cells]
set text [read $model]
close $model
file delete $output.cells

# write_timing_model sets the SDC's derates aside and counts the driving cells into every arc, while
# the parent adds its own drivers. Each arc is therefore moved to the derated figure less the driver's
# delay, and the driver's slew stays in.
dict for {port clock} $port_clock {
  set_input_delay 0 -clock $clock [get_ports $port]
}
proc port_figures {} {
  sta::worst_slack_cmd max
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
      arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        dict set figures $name $property $value
      }
    }

    # The driver's delay shows on the loads of the port, not on the port.
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      foreach side {max min} {
        foreach rf {rise fall} {
          set value [get_property $load arrival_${side}_$rf]
          if {![string is double -strict $value] || abs($value) > 1e6} {
            continue
          }
          set key drive_${side}_$rf
          if {![dict exists $figures $name $key] || [tcl::mathfunc::$side $value [dict get $figures $name $key]] == $value} {
            dict set figures $name $key $value
          }
        }
      }
    }
  }
  return $figures
}
set derated [port_figures]
unset_timing_derate
set nominal [port_figures]

proc figure {figures port property} {
  if {![dict exists $figures $port $property]} {
    error "$port has no $property to move its arcs by"
  }
  return [dict get $figures $port $property]
}

# late and early shift of one arc
proc shifts {type rf pin clock} {
  switch -- $type {
    setup_rising {
      set shift [expr {[figure $::nominal $pin slack_max_$rf] - [figure $::derated $pin slack_max_$rf]
        - [figure $::derated $pin drive_max_$rf] + [figure $::derated $clock drive_min_rise]}]
      return [list $shift $shift]
    }
    hold_rising {
      set shift [expr {[figure $::nominal $pin slack_min_$rf] - [figure $::derated $pin slack_min_$rf]
        + [figure $::derated $pin drive_min_$rf] - [figure $::derated $clock drive_max_rise]}]
      return [list $shift $shift]
    }
    rising_edge {
      set base [figure $::nominal $pin arrival_max_$rf]
      set late [expr {[figure $::derated $pin arrival_max_$rf] - [figure $::derated $clock drive_max_rise] - $base}]
      set early [expr {[figure $::derated $pin arrival_min_$rf] - [figure $::derated $clock drive_min_rise] - $base}]
      return [list $late $early]
    }
    min_clock_tree_path {
      set shift [expr {-[figure $::nominal $pin drive_min_rise]}]
      return [list $shift $shift]
    }
    max_clock_tree_path {
      set shift [expr {-[figure $::nominal $pin drive_max_rise]}]
      return [list $shift $shift]
    }
    combinational {
      # Only a reset's assertion reaches an output without a clock (through the synchronisers' set arcs), and
      # the parent does not time it against a clock, so the arc stays as the tool writes it.
      return [list 0 0]
    }
  }
  error "no shift for timing type $type on $pin"
}

# arcs of the late model and of its early companion, which differ only in clock to output
set edge(rise_constraint) rise
set edge(fall_constraint) fall
set edge(cell_rise) rise
set edge(cell_fall) fall
set late_lines {}
set early_lines {}
set pin ""
set type ""
set table ""
set related ""
foreach line [split $text \n] {
  set early_line $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
  } elseif {[regexp {^\s*(\S+)\((scalar|template_[0-9]+)\)\s*\{} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head list tail] && $table in {rise_constraint fall_constraint cell_rise cell_fall}} {
    set clock [expr {[string match *clock_tree_path $type] ? $pin : $related}]
    lassign [shifts $type $edge($table) $pin $clock] late_shift early_shift
    set late_values {}
    set early_values {}
    foreach value [split [string map {" " ""} $list] ,] {
      lappend late_values [format %.5f [expr {$value + $late_shift}]]
      lappend early_values [format %.5f [expr {$value + $early_shift}]]
    }
    set line $head[join $late_values ,]$tail
    set early_line $head[join $early_values ,]$tail
  }
  lappend late_lines $line
  lappend early_lines $early_line
}

# write_timing_model gives the area of the cells and leaves out its semicolon; the parent needs the outline.
set die [[ord::get_db_block] getDieArea]
set outline [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]

# The supplies come out as signal inputs, so they are turned into pg_pin groups on the corner's voltage.
proc finish {text outline} {
  if {![regsub -line {^(\s*area\s*:)\s*[0-9.]+\s*;?\s*$} $text "\\1 $outline;" text]} {
    error "no area in the model"
  }
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "no nominal voltage in the model"
  }
  set maps {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    switch -- [$bterm getSigType] {
      POWER {
        set type primary_power
        set level $voltage
      }
      GROUND {
        set type primary_ground
        set level 0.0
      }
      default {
        continue
      }
    }
    set pattern [format {\n(\s*)pin\("%s"\) \{\s*direction : input;\s*capacitance : [0.]+;\s*\}} $name]
    set group [format "\n\\1pg_pin(\"%s\") {\n\\1  voltage_name : %s;\n\\1  pg_type : %s;\n\\1}" $name $name $type]
    if {![regsub $pattern $text $group text]} {
      error "no pin $name in the model"
    }
    lappend maps "  voltage_map ($name, $level);"
  }
  regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n[join $maps \n]" text
  return $text
}

set early_text [join $early_lines \n]
regsub {library \(\S+\)} $early_text "library (${top}_${corner}_min)" early_text
foreach {name content} [list $output [join $late_lines \n] $::env(VIEWS_OUTPUT_MIN) $early_text] {
  set file [open $name w]
  puts -nonewline $file [finish $content $outline]
  close $file
}
