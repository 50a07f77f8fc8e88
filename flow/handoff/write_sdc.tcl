# Written form of a level's constraints for one mode and corner: every
# variable, mode branch and budget evaluated, and the mean clock arrival
# replaced by the reference pin that it picks on this layout at that corner

source [file join [file dirname [info script]] load_level.tcl]

set source_sdc $::env(HANDOFF_SOURCE)
set mode $::env(HANDOFF_MODE)
set target $::env(HANDOFF_OUT)

# Expansion
# The source file runs in an interpreter of its own, where object queries
# return their own text and every other unknown command is an SDC command
# to be written out as it was called.
set expander [interp create]

# Design objects that the expander holds by handle
set design_objects {}
proc design_query {name args} {
  lmap object [$name {*}$args] {
    lappend ::design_objects $object
    string cat @object: [expr {[llength $::design_objects] - 1}] @
  }
}
proc design_object {handle} {
  if {![regexp {^@object:([0-9]+)@$} $handle -> index]} {
    error "'$handle' is no object of the design"
  }
  lindex $::design_objects $index
}
proc design_property {handle property} {
  get_property [design_object $handle] $property
}
proc design_name {handle} {
  get_full_name [design_object $handle]
}
foreach name {design_query design_property design_name} {
  interp alias $expander $name {} $name
}
$expander eval [list set ::SIGNOFF_MODE $mode]
$expander eval {
  set ::written {}
  set ::clocks {}

  proc word {text} {
    if {[regexp {^(\[.*\]|@pin:[^@]+@)$} $text]} {
      return $text
    }
    if {[regexp {^[-+A-Za-z0-9_.*/:]+$} $text]} {
      return $text
    }
    if {[string is list $text] && [llength $text] > 0} {
      set plain [lmap item $text {
        if {![regexp {^[^\s{}\\\"]+$} $item]} { error "can't write '$text' without quoting" }
        set item
      }]
      return "{[join $plain]}"
    }
    error "can't write '$text' without quoting"
  }

  proc query {name args} {
    return "\[[join [concat $name [lmap arg $args { word $arg }]]]\]"
  }
  foreach name {get_ports get_pins get_clocks get_nets
                all_inputs all_outputs all_clocks all_registers} {
    interp alias {} $name {} query $name
  }

  # A query with -quiet is the source's own test of the design, so it is
  # answered from the loaded layout: a library cell query goes out without
  # -quiet if it finds any, and a cell query gives handles that only
  # get_property and get_full_name take
  proc get_lib_cells {args} {
    if {"-quiet" ni $args} { return [query get_lib_cells {*}$args] }
    set found [llength [design_query get_lib_cells {*}$args]]
    return [expr {$found ? [query get_lib_cells {*}[lsearch -all -inline -exact -not $args -quiet]] : ""}]
  }
  proc get_cells {args} {
    if {"-quiet" ni $args} { return [query get_cells {*}$args] }
    return [design_query get_cells {*}$args]
  }
  interp alias {} get_property {} design_property
  interp alias {} get_full_name {} design_name

  proc at_mean_arrival {clock} {
    lappend ::written "set_propagated_clock \[get_clocks $clock\]"
    lappend ::clocks $clock
    return [list -clock $clock -reference_pin @pin:$clock@]
  }
  proc mean_clock_arrival {args} {
    error "mean_clock_arrival gives a number that depends on the corner; use at_mean_arrival"
  }

  # The sign-off helper is the only file that the source may read, and the
  # written form needs none of it
  rename source tcl_source
  proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} { error "the source form reads $file, which the written form can't take in" }
  }

  proc unknown {args} {
    lappend ::written [join [lmap arg $args { word $arg }]]
    return ""
  }
}

set handle [open $source_sdc]
set lines [split [read $handle] \n]
close $handle

# Each top-level command is run on its own, so that the comment block above
# it can go out with what it wrote. Blocks above a mode branch keep their
# first line only, since the rest speaks of the branches.
set title [lindex $lines 0]
set body {}
set comments {}
set block {}
set chunk ""
foreach line [lrange $lines 1 end] {
  if {$chunk eq "" && [regexp {^\s*#} $line]} {
    lappend block $line
    continue
  }
  if {$chunk eq "" && [string trim $line] eq ""} {
    if {[llength $block]} { lappend comments $block }
    set block {}
    continue
  }
  append chunk $line \n
  if {![info complete $chunk]} continue
  if {[llength $block]} { lappend comments $block }
  set block {}
  set before [llength [$expander eval {set ::written}]]
  $expander eval $chunk
  set written [lrange [$expander eval {set ::written}] $before end]
  if {[llength $written]} {
    if {[regexp {^\s*(if|for|foreach|while)\s} $chunk]} {
      set comments [lmap kept $comments { list [lindex $kept 0] }]
    }
    if {[llength $comments]} {
      lappend body ""
    }
    lappend body {*}[concat {*}$comments] {*}$written
    set comments {}
  }
  set chunk ""
}
if {$chunk ne ""} { error "$source_sdc ends inside a command" }

# Reference pins
# The source form is read here as sign-off reads it, and the helper notes
# each register that it chose. A clock must resolve to one pin.
read_sdc $source_sdc
set pins {}
foreach clock [lsort -unique [$expander eval {set ::clocks}]] {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    error "$clock resolved to [llength $chosen] reference pins: $chosen"
  }
  set name [string range [lindex $chosen 0] [string length $clock,] end]
  set found [get_pins -quiet $name]
  if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
    error "the reference pin $name of $clock can't be found again by its name"
  }
  dict set pins $clock $name
  puts "reference pin of $clock: $name"
}

set text [join $body \n]
dict for {clock name} $pins {
  set text [string map [list @pin:$clock@ "\[get_pins {$name}\]"] $text]
}
if {[regexp {@pin:[^@]+@} $text unresolved]} {
  error "no reference pin for $unresolved"
}
if {[regexp {@object:[0-9]+@} $text handle]} {
  error "$source_sdc passes a cell query's result ($handle) to a command that would be written out"
}

# Header
if {![regexp {^# ([^,]+), modes .*?(\(.*\))?$} $title -> name units]} {
  set name [string trimleft $title "# "]
  set units ""
}
set header [list \
  "# $name, mode $mode at [join $corners {, }] $units" \
  "# Written from [file tail $source_sdc] by flow/handoff/write_sdc.tcl for the routed layout" \
  "# with DEF sha256 $::env(HANDOFF_DEF_SHA). Port delays count from the register" \
  "# clock pin whose arrival lies nearest the mean at [join $corners {, }]." \
  "" \
  "set_units -time ps -capacitance fF"]

file mkdir [file dirname $target]
set handle [open $target.tmp w]
puts $handle [join $header \n]
puts $handle $text
close $handle
file rename -force $target.tmp $target
puts "wrote $target"
