# Runs flow/synth.tcl unchanged but for its ABC call, from a folder whose rtl/ holds the
# patched copy. ABC's &nf mapper crashes (SIGSEGV) on the patched queue_bank, so the call
# maps one module at a time, and a module whose run crashes is mapped again by a script
# that uses the classic mapper instead.
set synth_script [file join [file dirname [file normalize [info script]]] synth.tcl]
set file [open $synth_script r]
set text [read $file]
close $file

set call "\nabc -D \$abc_delay"
if {[llength [regexp -all -inline -indices [string map {$ \\$} $call] $text]] != 1} {
  error "ECO SYNTH no single ABC call in $synth_script"
}
set text [string map [list $call "\neco_abc -D \$abc_delay"] $text]

proc eco_abc {args} {
  global build_dir
  set script_index [lsearch -exact $args -script]
  set fallback_args [lreplace $args $script_index [expr {$script_index + 1}] -script $build_dir/1_synth.fallback.abc]
  set fallback [open $build_dir/1_synth.fallback.abc w]
  puts $fallback "&get -n\n&st\n&dch\n&put\nmap\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
  close $fallback

  tee -q -o $build_dir/1_synth.modules.txt ls
  set file [open $build_dir/1_synth.modules.txt r]
  set modules {}
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    if {[string trim $line] ne ""} {
      lappend modules [string trim $line]
    }
  }
  close $file

  set fallen {}
  foreach module $modules {
    set pattern [string map {\[ \\\[ \] \\\] \\ {}} $module]
    if {[catch {abc {*}$args $pattern} message]} {
      log "ECO SYNTH ABC failed on $module ($message), mapped with the classic mapper"
      abc {*}$fallback_args $pattern
      lappend fallen $module
    }
  }
  set report [open $build_dir/1_synth.fallback.txt w]
  puts $report "modules mapped with the fallback script: [llength $fallen]"
  foreach module $fallen {
    puts $report $module
  }
  close $report
}

eval $text
