foreach variable {DIGEST_INPUT DIGEST_LIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "$variable is not set"
    exit 1
  }
}
set input $::env(DIGEST_INPUT)
set list_file $::env(DIGEST_LIST)

if {![file readable $input]} {
  puts "cannot read $input"
  exit 1
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $input} message]} {
  puts "cannot read $input: $message"
  exit 1
}
set chip [$db getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
  puts "$input holds no design"
  exit 1
}
set block [$chip getBlock]

# one line per instance: name, master, location and orientation
# Names are written as odb holds them (escaped brackets included) and the four fields after the name never
# contain a space, so a name with white space in it would make its line ambiguous and stops the script.
set lines [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {[[:space:][:cntrl:]]} "$name$master"]} {
    puts "instance '$name' of '$master' has white space in its name and cannot be listed"
    exit 1
  }
  lassign [$inst getLocation] x y
  dict set lines $name "$name $master $x $y [$inst getOrient]"
}
set count [dict size $lines]
if {!$count} {
  puts "$input has no instances"
  exit 1
}

# sorted by code point, so the order does not depend on the locale
file mkdir [file dirname $list_file]
set channel [open $list_file w]
fconfigure $channel -translation lf -encoding utf-8
foreach name [lsort -ascii [dict keys $lines]] {
  puts $channel [dict get $lines $name]
}
close $channel

# the digest is that of the list file, so sha256sum on the list gives the same figure
if {[catch {exec sha256sum $list_file} sum] || ![regexp {^([0-9a-f]{64}) } $sum -> digest]} {
  puts "no digest of $list_file: $sum"
  exit 1
}
puts "instances $count"
puts "sha256 $digest"
puts "list $list_file"

if {![info exists ::env(DIGEST_REFERENCE)] || $::env(DIGEST_REFERENCE) eq ""} {
  exit 0
}
set reference $::env(DIGEST_REFERENCE)

# reference: comment lines, then exactly one count and one digest
if {[catch {open $reference r} channel]} {
  puts "FAIL: cannot read the reference $reference"
  exit 1
}
set text [read $channel]
close $channel
set expected [dict create]
foreach line [split $text \n] {
  if {$line eq "" || [string match #* $line]} continue
  if {[regexp {^instances ([0-9]+)$} $line -> value] && ![dict exists $expected instances]} {
    dict set expected instances $value
  } elseif {[regexp {^sha256 ([0-9a-f]{64})$} $line -> value] && ![dict exists $expected sha256]} {
    dict set expected sha256 $value
  } else {
    puts "FAIL: unparsed line in $reference: '$line'"
    exit 1
  }
}
foreach key {instances sha256} {
  if {![dict exists $expected $key]} {
    puts "FAIL: $reference has no $key line"
    exit 1
  }
}

set failures {}
if {$count != [dict get $expected instances]} {
  lappend failures "$count instances, the reference has [dict get $expected instances]"
}
if {$digest ne [dict get $expected sha256]} {
  lappend failures "sha256 $digest, the reference has [dict get $expected sha256]"
}
if {[llength $failures]} {
  puts "FAIL: $input differs from $reference: [join $failures {; }]"
  exit 1
}
puts "PASS: $count instances of $input with their masters, locations and orientations match $reference"
