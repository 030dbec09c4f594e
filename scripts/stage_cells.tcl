# Instances of one stage database, a line each: name, master, x, y (dbu)
set database $::env(STAGE_DB)
set out_file $::env(OUT_FILE)
if {![file exists $database]} { error "stage cells: no database $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "stage cells: $database holds no design" }

set out [open $out_file.new w]
set count 0
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $out "[$inst getName] [[$inst getMaster] getName] $x $y"
    incr count
}
close $out
file rename -force $out_file.new $out_file
puts "stage cells: $count instances of $database"

# The global route's segments, where a stage is asked for them
if {[info exists ::env(SEGMENTS_FILE)] && $::env(SEGMENTS_FILE) ne ""} {
    write_global_route_segments $::env(SEGMENTS_FILE)
}
