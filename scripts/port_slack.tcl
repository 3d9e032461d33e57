# Port slack shared by the flat and the model side of the timing-model check

# Worst setup slack of a data port in ps, or "none" where no path is timed
# Paths bounded only by set_max_delay (rst_n) end inside the block, so no model can carry them.
proc port_slack {port direction} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $side $port -path_delay max -group_path_count 1 -sort_by_slack] {
        if {[$end is_path_delay]} continue
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}
