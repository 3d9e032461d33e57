# Seven-layer ASAP7 kit, written into build/kit
# Only M8, M9, the pad layer and the cuts and via rules that reach them are deleted. The metal and
# cut layers that remain are unchanged, so the kit's DRC and LVS decks apply unchanged.

source flow/settings.tcl

# Kit source and output
# Both can be moved, to set up a copy of the kit. The flow itself always reads build/kit.
if {[info exists ::env(KIT_PLATFORM)]} { set platform_dir $::env(KIT_PLATFORM) }
if {[info exists ::env(KIT_DIR)]} {
    set kit_dir $::env(KIT_DIR)
    set lib_dir $kit_dir/lib
    foreach name {tech_lef make_tracks set_rc fastroute rcx_rules} {
        set $name $kit_dir/[file tail [set $name]]
    }
}
file mkdir $kit_dir $lib_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Technology LEF
set removed {V7 M8 V8 M9 V9 Pad VIA78 VIA89 VIA9Pad M8_M7 M9_M8 Pad_M9}
set kept {}
set skip ""
set after_block 0
foreach line [split [read_text $platform_dir/lef/asap7_tech_1x_201209.lef] "\n"] {
    if {$skip eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name] && $name in $removed} {
        set skip $name
    }
    if {$skip eq ""} {
        if {!($line eq "" && $after_block)} { lappend kept $line }
        set after_block 0
    } elseif {[regexp "^END\\s+$skip\\s*\$" $line]} {
        set skip ""
        set after_block 1
    }
}
set lef [join $kept "\n"]
foreach name $removed {
    if {[regexp "\\m$name\\M" $lef]} { error "$name is still named in the trimmed LEF" }
}
write_text $tech_lef $lef

# Tracks, layer RC and global-route layers
set tracks {}
foreach line [split [read_text $platform_dir/openRoad/make_tracks.tcl] "\n"] {
    if {![regexp {^make_tracks\s+(M8|M9|Pad)\s} $line]} { lappend tracks $line }
}
write_text $make_tracks [join $tracks "\n"]

set rc {}
foreach line [split [read_text $platform_dir/setRC.tcl] "\n"] {
    if {![regexp {\-via\s+V[789]\s} $line]} { lappend rc $line }
}
write_text $set_rc [join $rc "\n"]

set route [read_text $platform_dir/fastroute.tcl]
set route [string map [list \
    {$::env(MIN_ROUTING_LAYER)} $min_routing_layer \
    {$::env(MIN_CLK_ROUTING_LAYER)} $min_clock_layer \
    {$::env(MAX_ROUTING_LAYER)} $max_routing_layer] $route]
write_text $fastroute $route

# Extraction rules
# OpenRCX looks layers up by number, so the tables for layers 8 and up are never used on this stack.
# M7 keeps its own tables, which already count no metal above it.
file copy -force $platform_dir/rcx_patterns.rules $rcx_rules

# Liberty, uncompressed
foreach corner {slow typical fast} {
    foreach path $libs($corner) {
        set path $lib_dir/[file tail $path]
        set source $platform_dir/lib/NLDM/[file tail $path]
        if {[file exists $source.gz]} {
            set channel [open $source.gz rb]
            zlib push gunzip $channel
            set text [read $channel]
            close $channel
            write_text $path $text
        } else {
            file copy -force $source $path
        }
    }
}
foreach macro $macros {
    file copy -force $platform_dir/lib/NLDM/$macro.lib $lib_dir/$macro.lib
}

# Check
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] { read_lef $platform_dir/lef/[file tail $path] }
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
}
puts "routing layers: [llength $layers] ($layers)"
if {$layers ne {M1 M2 M3 M4 M5 M6 M7}} { error "the trimmed LEF has routing layers $layers" }
