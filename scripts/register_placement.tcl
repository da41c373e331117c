# Offset of each scripted register from its site
source flow/settings.tcl

# Inputs: database, the sites that the placement script recorded, and the report file
foreach name {PLACEMENT_DB PLACEMENT_SITES PLACEMENT_REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database $::env(PLACEMENT_DB)
set sites_file $::env(PLACEMENT_SITES)
set report_file $::env(PLACEMENT_REPORT)
foreach file [list $database $sites_file] {
    if {![file exists $file]} { fail "no file $file" }
}
# One row height of the kit
set limit 0.27

read_db $database
# A test case may edit the design first, to show that the check fails
if {[info exists ::env(PLACEMENT_EDIT)]} {
    puts "Editing the design with $::env(PLACEMENT_EDIT)"
    source $::env(PLACEMENT_EDIT)
}
set block [ord::get_db_block]

# Read the sites: instance name, x and y of the cell origin in um
set sites {}
set channel [open $sites_file]
set line_number 0
foreach line [split [read $channel] \n] {
    incr line_number
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
        fail "$sites_file line $line_number cannot be read: $line"
    }
    lappend sites $line
}
close $channel
if {[llength $sites] == 0} { fail "$sites_file lists no register" }
puts "Checking [llength $sites] scripted registers of $database"

# Measure each register's offset, origin to origin
set report [open $report_file w]
puts $report "# Scripted register offsets, [file tail $database], limit $limit um"
puts $report "register site_x site_y x y offset_um"
set worst 0.0
set worst_name ""
set over 0
set missing 0
foreach site $sites {
    lassign $site name site_x site_y
    # The database escapes the brackets of bus bits
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string map {\\ {}} $name]]] }
    if {$inst eq "NULL"} {
        puts $report "$name $site_x $site_y missing"
        incr missing
        continue
    }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set offset [expr {hypot($x - $site_x, $y - $site_y)}]
    puts $report [format "%s %.3f %.3f %.3f %.3f %.3f" $name $site_x $site_y $x $y $offset]
    if {$offset > $worst} {
        set worst $offset
        set worst_name $name
    }
    if {$offset > $limit + 1e-6} { incr over }
}
puts $report [format "# worst %.3f um (%s), %d over the limit, %d missing" $worst $worst_name $over $missing]
close $report

puts [format "Worst offset %.3f um at %s, %d over %.2f um, %d missing" $worst $worst_name $over $limit $missing]
if {$over > 0 || $missing > 0} {
    puts "PLACEMENT FAIL"
    exit 1
}
puts "PLACEMENT PASS"
