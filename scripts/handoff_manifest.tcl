# Manifest of one revision's hand-off: every file with its sha256, the commit, each level's sign-off verdict

package require json
package require json::write

lassign $argv dir revision work
set levels [lrange $argv 3 end]

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

proc read_json {path} {
    set channel [open $path]
    set data [json::json2dict [read $channel]]
    close $channel
    return $data
}

# The verdict counts only where the report was run on the layout handed off
proc verdict {level} {
    set report build/signoff/$level/report.json
    if {![file exists $report]} {
        return [list "not signed off" "no report at $report"]
    }
    set inputs [dict get [read_json $report] inputs]
    set compared 0
    foreach file [list build/$level/final.def build/$level/final.gds] {
        if {![dict exists $inputs $file]} continue
        if {[dict get $inputs $file] ne [sha256 $file]} {
            return [list "not signed off" "$report was run on another $file"]
        }
        incr compared
    }
    if {!$compared} {
        return [list "not signed off" "$report names no final layout of $level"]
    }
    return [list "SIGNOFF [dict get [read_json $report] verdict]" $report]
}

# Views that every level hands off
set expected {
    gds .gds lef .lef netlist .v
    {liberty ss} _ss.lib {liberty tt} _tt.lib {liberty ff} _ff.lib
    {spef ss} _ss.spef {spef ff} _ff.spef
    {sdc func ss} _func_ss.sdc {sdc func ff} _func_ff.sdc {sdc shift ss} _shift_ss.sdc {sdc shift ff} _shift_ff.sdc
}

set commit [exec git rev-parse HEAD]
set changed [split [string trim [exec git status --porcelain --untracked-files=no]] \n]

set level_entries {}
set file_entries {}
set faults 0
foreach level $levels {
    lassign [verdict $level] verdict source
    lappend level_entries $level [json::write object verdict [json::write string $verdict] source [json::write string $source]]
    puts "$revision $level: $verdict ($source)"
    foreach {view suffix} $expected {
        set path $dir/$level/$level$suffix
        if {![file exists $path] || [file size $path] == 0} {
            puts "FAIL $revision $level: $view view $path is missing or empty"
            incr faults
            continue
        }
        lappend file_entries [json::write object \
            path [json::write string $level/$level$suffix] \
            level [json::write string $level] \
            view [json::write string $view] \
            bytes [file size $path] \
            sha256 [json::write string [sha256 $path]] \
            verdict [json::write string $verdict]]
    }
}

# Timing of each top from the hand-off files, as the readback found it
set timing_entries {}
foreach table [lsort [glob -nocomplain $work/*/timing_*.tsv]] {
    set channel [open $table]
    set rows [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
    foreach row $rows {
        lassign [split $row \t] mode corner check handoff signoff difference report
        lappend timing_entries [json::write object \
            level [json::write string [file tail [file dirname $table]]] \
            mode [json::write string $mode] corner [json::write string $corner] check [json::write string $check] \
            handoff_ns $handoff signoff_ns $signoff difference_ns $difference report [json::write string $report]]
    }
}
if {![llength $timing_entries]} {
    puts "FAIL $revision: no timing readback figures in $work"
    incr faults
}

if {$faults} {
    exit 1
}
set channel [open $dir/manifest.json w]
puts $channel [json::write object \
    revision [json::write string $revision] \
    commit [json::write string $commit] \
    local_changes [json::write array {*}[lmap line $changed { json::write string [string trim $line] }]] \
    levels [json::write object {*}$level_entries] \
    files [json::write array {*}$file_entries] \
    timing_readback [json::write array {*}$timing_entries]]
close $channel
puts "PASS $revision manifest: [llength $file_entries] files in $dir/manifest.json"
