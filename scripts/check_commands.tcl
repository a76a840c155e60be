# Layout script command check

# Every command that a layout script, an ECO script, a check or a constraint
# file calls must be one of OpenROAD's (OpenSTA's included), a Tcl command, or
# a procedure that the project defines. Run it in OpenROAD, which lists its own
# commands. Files under tools/ are left out, since they hold the tools' own.

set project [file dirname [file dirname [file normalize [info script]]]]
set patterns {flow/*.tcl eco/*.tcl scripts/*.tcl tests/*/*.tcl constraints/*.sdc constraints/*/*.sdc}
if {[info exists ::env(CHECK_COMMANDS_FILES)]} {
  set files $::env(CHECK_COMMANDS_FILES)
} else {
  set files {}
  foreach pattern $patterns {
    lappend files {*}[lsort [glob -nocomplain -directory $project $pattern]]
  }
}
if {![llength $files]} {
  error "check commands: no script found"
}

# List OpenROAD's commands in every namespace
proc namespace_commands {namespace} {
  set names {}
  foreach name [info commands ${namespace}::*] {
    lappend names [string trimleft $name :]
  }
  foreach child [namespace children $namespace] {
    lappend names {*}[namespace_commands $child]
  }
  return $names
}
set known {}
foreach name [namespace_commands ::] {
  dict set known $name 1
}
if {![dict exists $known global_placement] || ![dict exists $known report_checks]} {
  error "check commands: this session does not hold OpenROAD's commands"
}

# Split a script into commands, with the line each starts on
proc script_commands {text first_line} {
  set commands {}
  set command ""
  set line_number $first_line
  set start $first_line
  foreach line [split $text "\n"] {
    if {$command eq ""} {
      set start $line_number
      if {[regexp {^\s*#} $line]} {
        incr line_number
        continue
      }
    }
    append command $line "\n"
    if {[info complete $command] && ![regexp {(?:^|[^\\])(?:\\\\)*\\\n$} $command]} {
      if {[string trim $command] ne ""} {
        lappend commands $start $command
      }
      set command ""
    }
    incr line_number
  }
  if {[string trim $command] ne ""} {
    error "unfinished command from line $start: [string range $command 0 300]"
  }
  return $commands
}

# Split a command into its words as Tcl does, keeping braced words' content
proc skip_braces {text index} {
  set depth 0
  set length [string length $text]
  for {} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\\"} {
      incr index
    } elseif {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} { return [expr {$index + 1}] }
    }
  }
  error "unbalanced braces"
}

proc skip_quotes {text index} {
  set length [string length $text]
  for {incr index} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\\"} {
      incr index
    } elseif {$char eq "\["} {
      set index [expr {[skip_brackets $text $index] - 1}]
    } elseif {$char eq "\""} {
      return [expr {$index + 1}]
    }
  }
  error "unbalanced quotes"
}

proc skip_brackets {text index} {
  set depth 0
  set length [string length $text]
  set word_start 1
  for {} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\\"} {
      incr index
      set word_start 0
    } elseif {$char eq "\["} {
      incr depth
      set word_start 1
      continue
    } elseif {$char eq "\]"} {
      incr depth -1
      if {$depth == 0} { return [expr {$index + 1}] }
    } elseif {$char eq "\{" && $word_start} {
      set index [expr {[skip_braces $text $index] - 1}]
    } elseif {$char eq "\"" && $word_start} {
      set index [expr {[skip_quotes $text $index] - 1}]
    }
    set word_start [string is space $char]
  }
  error "unbalanced brackets"
}

proc command_words {command {braced_name ""}} {
  if {$braced_name ne ""} {
    upvar 1 $braced_name braced
  }
  set braced {}
  set words {}
  set index 0
  set length [string length $command]
  while {1} {
    while {$index < $length && ([string is space [string index $command $index]] || \
        [string range $command $index [expr {$index + 1}]] eq "\\\n")} {
      incr index [expr {[string index $command $index] eq "\\" ? 2 : 1}]
    }
    if {$index >= $length} { break }
    if {[string range $command $index [expr {$index + 2}]] eq "\{*\}"} {
      incr index 3
    }
    set char [string index $command $index]
    if {$char eq "\{"} {
      set end [skip_braces $command $index]
      lappend words [string range $command [expr {$index + 1}] [expr {$end - 2}]]
      lappend braced 1
    } elseif {$char eq "\""} {
      set end [skip_quotes $command $index]
      lappend words [string range $command $index [expr {$end - 1}]]
      lappend braced 0
    } else {
      set end $index
      while {$end < $length && ![string is space [string index $command $end]]} {
        set char [string index $command $end]
        if {$char eq "\\"} {
          incr end 2
        } elseif {$char eq "\["} {
          set end [skip_brackets $command $end]
        } else {
          incr end
        }
      }
      lappend words [string range $command $index [expr {$end - 1}]]
      lappend braced 0
    }
    set index $end
  }
  return $words
}

# Scripts of the command substitutions in a word
proc substitutions {word} {
  set scripts {}
  set length [string length $word]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $word $index]
    if {$char eq "\\"} {
      incr index
    } elseif {$char eq "\["} {
      set end [skip_brackets $word $index]
      lappend scripts [string range $word [expr {$index + 1}] [expr {$end - 2}]]
      set index [expr {$end - 1}]
    }
  }
  return $scripts
}

# Bodies that Tcl runs as scripts, by command
proc bodies {words} {
  set name [lindex $words 0]
  set count [llength $words]
  switch -- $name {
    proc { return [lrange $words 3 3] }
    foreach - lmap - while - time - eval - uplevel { return [lrange $words end end] }
    for { return [list [lindex $words 1] [lindex $words 3] [lindex $words 4]] }
    catch { return [lrange $words 1 1] }
    dict {
      if {[lindex $words 1] in {for map}} { return [lrange $words end end] }
    }
    namespace {
      if {[lindex $words 1] eq "eval"} { return [lrange $words end end] }
    }
    if {
      set result {}
      set index 2
      while {$index < $count} {
        set word [lindex $words $index]
        if {$word eq "then"} { incr index; continue }
        if {$word eq "else"} { lappend result [lindex $words [incr index]]; break }
        if {$word eq "elseif"} { incr index 2; continue }
        lappend result $word
        incr index
      }
      return $result
    }
    switch {
      set index 1
      while {[string match -* [lindex $words $index]] && [lindex $words $index] ne "--"} { incr index }
      if {[lindex $words $index] eq "--"} { incr index }
      set rest [lrange $words [expr {$index + 1}] end]
      if {[llength $rest] == 1} { set rest [lindex $rest 0] }
      set result {}
      foreach {pattern body} $rest {
        if {$body ne "-"} { lappend result $body }
      }
      return $result
    }
  }
  return {}
}

# Collect each command name that a script calls, with its file and line
proc scan_script {text file first_line} {
  global defined calls
  foreach {line command} [script_commands $text $first_line] {
    set words [command_words $command braced]
    set name [lindex $words 0]
    if {$name ne "" && ![string match {[$[]*} $name]} {
      set options {}
      foreach word [lrange $words 1 end] flag [lrange $braced 1 end] {
        if {!$flag && [regexp {^-[A-Za-z_]\w*$} $word]} {
          lappend options $word
        }
      }
      lappend calls [list $name $file $line $options]
    }
    if {$name eq "proc"} {
      dict set defined [string trimleft [lindex $words 1] :] 1
    }

    # Find commands in substitutions: in words that are not braced, and in braced expressions
    set expressions {}
    switch -- $name {
      expr { set expressions [lrange $words 1 end] }
      while { set expressions [lrange $words 1 1] }
      for { set expressions [lrange $words 2 2] }
      if {
        set expressions [lrange $words 1 1]
        foreach index [lsearch -all -exact $words elseif] {
          lappend expressions [lindex $words [expr {$index + 1}]]
        }
      }
    }
    set plain $expressions
    foreach word $words flag $braced {
      if {!$flag} {
        lappend plain $word
      }
    }
    foreach word $plain {
      foreach script [substitutions $word] {
        scan_script $script $file $line
      }
    }

    # Procedures of a file that a script sources from outside the project
    if {$name eq "source" && [llength $words] == 2 && [file readable [lindex $words 1]]} {
      set channel [open [lindex $words 1]]
      foreach {match procedure} [regexp -all -inline -line {^\s*proc\s+(\S+)} [read $channel]] {
        dict set defined [string trimleft $procedure :] 1
      }
      close $channel
    }
    foreach body [bodies $words] {
      scan_script $body $file $line
    }
  }
}

set defined {}
set calls {}

# Take the procedures of the tool hooks as the project's, without reading their bodies
foreach file [glob -nocomplain -directory $project tools/hooks/*.tcl] {
  set channel [open $file]
  foreach {match procedure} [regexp -all -inline -line {^\s*proc\s+(\S+)} [read $channel]] {
    dict set defined [string trimleft $procedure :] 1
  }
  close $channel
}
foreach file $files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {scan_script $text [file tail $file] 1} message]} {
    error "check commands: cannot read [file tail $file]: $message"
  }
}

# Report every call that is neither OpenROAD's, Tcl's nor the project's, and every
# option that a command of OpenROAD's does not list
set unknown {}
set foreign_options {}
foreach call $calls {
  lassign $call name file line options
  set bare [string trimleft $name :]
  if {[info exists ::sta::cmd_args($bare)] && ![dict exists $defined $bare]} {
    set usage [regexp -all -inline {\-[A-Za-z_]\w*} $::sta::cmd_args($bare)]
    # This release of OpenROAD renamed -corner to -scenes and -clock to -clocks; the scripts
    # keep the earlier names, which the layout tool takes
    foreach {old new} {-corner -scenes -clock -clocks} {
      if {$new in $usage} {
        lappend usage $old
      }
    }
    foreach option $options {
      if {$option ni $usage} {
        lappend foreign_options "$file:$line $name $option"
      }
    }
  }
  set bare [string trimleft $name :]
  if {[string match *:: $bare] && [namespace exists ::[string trimright $bare :]]} {
    continue
  }
  if {![dict exists $known $bare] && ![dict exists $defined $bare]} {
    lappend unknown "$file:$line $name"
  }
}
puts "Check commands: [llength $calls] calls in [llength $files] files, [dict size $defined] procedures of the project"
foreach entry [lsort -unique $unknown] {
  puts "Check commands: not an OpenROAD command: $entry"
}
foreach entry [lsort -unique $foreign_options] {
  puts "Check commands: not an option of OpenROAD's command: $entry"
}
if {[llength $unknown] || [llength $foreign_options]} {
  error "check commands: FAIL, [llength [lsort -unique $unknown]] calls to commands that OpenROAD does not have,\
    [llength [lsort -unique $foreign_options]] options that its commands do not list"
}
puts "Check commands: PASS, every call is to OpenROAD, Tcl or the project, with OpenROAD's options"
