# Clock patch reader check
# The touch-up's patch reader (flow/eco_procs.tcl, wire_patch_records) on a small DEF: it must return exactly the
# named nets' patches listed in EXPECTED, leave other nets' patches out, and stop on a patch line it cannot parse.
# Usage: tclsh scripts/patch_reader.tcl INPUT.def NAMES.txt EXPECTED.txt
proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}
source flow/eco_procs.tcl
lassign $argv def_file names_file expected_file
if {$expected_file eq ""} { fail "usage: patch_reader.tcl INPUT.def NAMES.txt EXPECTED.txt" }

# Names and expected patches, one per line
proc read_lines {path} {
    set channel [open $path]
    set lines {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} { lappend lines [string trim $line] }
    }
    close $channel
    return $lines
}
set names [read_lines $names_file]
set expected [lsort [read_lines $expected_file]]

# Compare
puts "Reading the patches of [llength $names] nets from $def_file"
set found {}
dict for {net boxes} [wire_patch_records $def_file $names] {
    foreach box $boxes { lappend found "$net [lrange $box 1 end]" }
}
set found [lsort $found]
foreach line $found {
    if {$line ni $expected} { fail "patch not expected: $line" }
}
foreach line $expected {
    if {$line ni $found} { fail "patch missing: $line" }
}
puts "PATCH READER PASS: [llength $found] patches on [llength $names] named nets"
