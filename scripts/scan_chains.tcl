# Chains are traced on the written netlist from scan_in[k] through SI, QN, buffers and inverters to
# scan_out[k]. A netlist statement that is not understood fails the trace.
lassign $argv netlist build
set chains 16

proc net_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    set token [string range $token 1 end]
  }
  return $token
}

# statements
set file [open $netlist]
set text [read $file]
close $file
set statements [split $text ";"]
if {[string trim [lindex $statements end]] ne "endmodule"} {
  puts "netlist does not end with endmodule"
  exit 1
}
set unparsed {}
set modules 0
set instances {}
array set sinks {}
array set driver {}
array set assigned {}
array set direction {}
foreach statement [lrange $statements 0 end-1] {
  set statement [string trim $statement]
  if {[regexp {^module\s+\S+\s*\([^()]*\)$} $statement]} {
    incr modules
  } elseif {[regexp {^(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)$} $statement -> kind range name]} {
    set name [net_name $name]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        set direction($name\[$bit\]) $kind
      }
    } else {
      set direction($name) $kind
    }
  } elseif {[regexp {^wire\s+(\[\d+:\d+\]\s+)?(\S+)$} $statement]} {
    continue
  } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    lappend assigned([net_name $right]) [net_name $left]
    set driver([net_name $left]) [list assign [net_name $right]]
  } elseif {[regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
    set name [net_name $name]
    set connections [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body]
    set rest [regsub -all {\s*\.\w+\s*\([^()]*\)\s*(,|$)} $body ""]
    if {[string trim $rest] ne ""} {
      lappend unparsed $statement
      continue
    }
    set pins {}
    foreach {match pin net} $connections {
      set net [string trim $net]
      if {$net eq "" || [string index $net 0] eq "\{"} {
        continue
      }
      set net [net_name $net]
      dict set pins $pin $net
      if {$pin in {Y GCLK QN}} {
        set driver($net) [list $name $pin]
      } else {
        lappend sinks($net) [list $name $pin]
      }
    }
    dict set instances $name [dict create master $master pins $pins]
  } else {
    lappend unparsed $statement
  }
}
if {$modules != 1 || [llength $unparsed]} {
  puts "$modules modules, [llength $unparsed] statements not parsed, first: [string range [lindex $unparsed 0] 0 200]"
  exit 1
}

proc master_of {name} {
  return [dict get $::instances $name master]
}

proc pin_net {name pin} {
  return [dict get $::instances $name pins $pin]
}

# the input port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists ::direction($net)] && $::direction($net) eq "input"} {
      return $net
    }
    if {![info exists ::driver($net)]} {
      return ""
    }
    lassign $::driver($net) name pin
    if {$name eq "assign"} {
      set net $pin
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [master_of $name]]} {
      set net [pin_net $name A]
    } elseif {[regexp {^ICG} [master_of $name]]} {
      set net [pin_net $name CLK]
    } else {
      return ""
    }
  }
  return ""
}

# scan inputs and output ports that a net reaches through buffers and inverters, with the inversions
proc scan_loads {net inversions} {
  set loads {}
  if {[info exists ::direction($net)] && $::direction($net) eq "output" && [string match {scan_out\[*\]} $net]} {
    lappend loads [list port $net $inversions]
  }
  if {[info exists ::assigned($net)]} {
    foreach alias $::assigned($net) {
      lappend loads {*}[scan_loads $alias $inversions]
    }
  }
  if {![info exists ::sinks($net)]} {
    return $loads
  }
  foreach sink $::sinks($net) {
    lassign $sink name pin
    set master [master_of $name]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend loads [list flop $name $inversions]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[scan_loads [pin_net $name Y] $inversions]
    } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $master]} {
      lappend loads {*}[scan_loads [pin_net $name Y] [expr {$inversions + 1}]]
    }
  }
  return $loads
}

# chains
# spare flops stay off the chains until a fix stitches them in
set all_flops [dict filter $instances script {name instance} {string match SDFH* [dict get $instance master]}]
set scan_flops [dict filter $all_flops script {name instance} {expr {![string match spare_* $name]}}]
array set chain_of {}
set failures {}
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net scan_in\[$chain\]
  set length 0
  set inversions 0
  set clocks {}
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      lappend failures "chain $chain: [llength $loads] scan loads after $length flops on net $net"
      break
    }
    lassign [lindex $loads 0] kind name path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[info exists chain_of($name)]} {
      lappend failures "chain $chain: $name already in chain $chain_of($name)"
      break
    }
    set chain_of($name) $chain
    incr length
    incr inversions
    set clock [clock_port [pin_net $name CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [pin_net $name QN]
  }
  if {$end eq ""} {
    continue
  }
  set expected_clock [expr {$chain == $chains - 1 ? "cfg_clk" : "clk"}]
  if {$end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain: ends on $end"
  } elseif {$clocks ne [list $expected_clock]} {
    lappend failures "chain $chain: clocked by '[join $clocks {, }]', not $expected_clock"
  } elseif {$length < 2} {
    lappend failures "chain $chain: $length flops"
  } else {
    lappend report $chain $expected_clock $length [expr {$inversions % 2}]
  }
}
set untraced [llength [lmap name [dict keys $scan_flops] {
  if {[info exists chain_of($name)]} continue
  set name
}]]
set spare_flops [llength [lmap name [dict keys $all_flops] {
  if {![string match spare_* $name] || [info exists chain_of($name)]} continue
  set name
}]]
if {$untraced} {
  lappend failures "$untraced of [dict size $scan_flops] scan flops are on no chain"
}

# chain table and testbench parameters
set table [open $build/scan_chains.txt w]
puts $table [format "%-6s %-8s %7s  %s" chain clock flops inverted]
foreach {chain clock length inverted} $report {
  puts $table [format "%-6d %-8s %7d  %s" $chain $clock $length [expr {$inverted ? "yes" : "no"}]]
}
close $table
set file [open $build/scan_chains.svh w]
set lengths [lmap {chain clock length inverted} $report {set length}]
puts $file "int chain_length \[$chains\] = '{[join $lengths {, }]};"
puts $file "bit chain_inverted \[$chains\] = '{[join [lmap {chain clock length inverted} $report {set inverted}] {, }]};"
puts $file "localparam int longest_chain = [tcl::mathfunc::max 0 {*}$lengths];"
puts $file "localparam int scan_flops = [dict size $scan_flops];"
close $file

if {[llength $failures]} {
  puts [join [lrange $failures 0 19] \n]
  exit 1
}
puts "[dict size $scan_flops] scan flops in $chains chains, $spare_flops spare flops left out, netlist $netlist"
