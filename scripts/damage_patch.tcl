# Moves the first spare input that the metal patch joins onto another net that the patch makes,
# in the database loaded before this file, for the spare-cell check's damaged run

set channel [open $::env(SPARE_PATCH) r]
set lines {}
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} { lappend lines [regexp -all -inline {\S+} $line] }
}
close $channel
if {[llength $lines] < 2} { error "the patch has fewer than two nets" }

set block [ord::get_db_block]
set targets {}
foreach words $lines {
    if {[string index [lindex $words 1] 0] ne "="} { lappend targets [lindex $words 1] }
}
set moved 0
foreach words $lines {
    foreach pin [lrange $words 2 end] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} continue
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {![$iterm isInputSignal]} continue
        set old [[$iterm getNet] getName]
        set target ""
        foreach name $targets {
            if {$name ne $old} { set target $name; break }
        }
        if {$target eq ""} continue
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect [$block findNet $target]
        $inst setDoNotTouch 1
        puts "moved $pin from $old to $target"
        set moved 1
        break
    }
    if {$moved} break
}
if {!$moved} { error "no spare input in the patch to move" }
