# Pins of the abstract LEF against the routed database: name, direction, edge, layer and place

set database $::env(CHECK_DATABASE)
set abstract $::env(CHECK_LEF)
foreach path [list $database $abstract] {
    if {![file exists $path]} { puts "FAIL check_views_pins: $path is missing"; exit 1 }
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [expr {[$die xMax] - $x0}]
set height [expr {[$die yMax] - $y0}]

# Edges a shape touches, in die coordinates
proc edges {xmin ymin xmax ymax} {
    global width height
    set found {}
    if {$xmin == 0} { lappend found west }
    if {$xmax == $width} { lappend found east }
    if {$ymin == 0} { lappend found south }
    if {$ymax == $height} { lappend found north }
    return [expr {[llength $found] ? $found : "inside"}]
}

# Database pins
array set database_shapes {}
array set database_kind {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set database_kind($name) [string tolower "[$bterm getIoType] [$bterm getSigType]"]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
                [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
        }
    }
    set database_shapes($name) [lsort -unique $shapes]
}

# Abstract pins
# Only the lines a pin can hold are accepted, so that a change of format stops the check.
array set lef_shapes {}
array set lef_kind {}
set channel [open $abstract r]
set pin ""
set size ""
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    set line [string trim $line]
    if {$pin eq ""} {
        if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> lef_width lef_height]} {
            set size [list [expr {round($lef_width * $units)}] [expr {round($lef_height * $units)}]]
        } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
            set lef_shapes($pin) {}
            set direction ""
            set use ""
        }
        continue
    }
    if {[regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    } elseif {[regexp {^USE\s+(\S+)\s*;} $line -> use]} {
    } elseif {[regexp {^(PORT|END|SHAPE\s+\S+\s*;)$} $line]} {
    } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> xmin ymin xmax ymax]} {
        set box {}
        foreach value [list $xmin $ymin $xmax $ymax] { lappend box [expr {round($value * $units)}] }
        lappend lef_shapes($pin) [list $layer {*}$box]
    } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $pin} {
        set lef_kind($pin) [string tolower "$direction $use"]
        set lef_shapes($pin) [lsort -unique $lef_shapes($pin)]
        set pin ""
    } else {
        puts "FAIL check_views_pins: unparsed line $number of $abstract: $line"
        exit 1
    }
}
close $channel

# Comparison
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
if {$size ne [list $width $height]} { fail "abstract size $size, die $width $height (database units)" }
foreach name [lsort [array names database_shapes]] {
    if {![info exists lef_shapes($name)]} { fail "$name: in the database, not in the abstract"; continue }
    if {$database_kind($name) ne $lef_kind($name)} {
        fail "$name: $database_kind($name) in the database, $lef_kind($name) in the abstract"
    }
    if {$database_shapes($name) ne $lef_shapes($name)} {
        fail "$name: database [lrange $database_shapes($name) 0 1], abstract [lrange $lef_shapes($name) 0 1]"
    }
}
foreach name [lsort [array names lef_shapes]] {
    if {![info exists database_shapes($name)]} { fail "$name: in the abstract, not in the database" }
}

# Pins by edge and layer
array set tally {}
foreach name [array names lef_shapes] {
    foreach shape $lef_shapes($name) {
        foreach edge [edges {*}[lrange $shape 1 end]] {
            set key "$edge [lindex $shape 0]"
            if {![info exists tally($key)]} { set tally($key) {} }
            if {$name ni $tally($key)} { lappend tally($key) $name }
        }
    }
}
puts [format "%-8s %-6s %5s" edge layer pins]
foreach key [lsort [array names tally]] {
    puts [format "%-8s %-6s %5d" {*}$key [llength $tally($key)]]
}

set count [llength [array names database_shapes]]
if {$failures} {
    puts "FAIL check_views_pins: $failures differences in $count pins"
    exit 1
}
puts "PASS check_views_pins: $count pins match in name, direction, edge, layer and place"
