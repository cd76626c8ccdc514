# Input port loads behind the port buffer

# The timing-driven placer's repair can hang a load back on an input port's
# net beside the buffer that port buffering put there (run rte33b: the reg_clk
# reset synchroniser's first stage on rst_n, which sign-off's port_buffers
# check fails). Each such load moves to the buffer's output.
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set buffers {}
    set others {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend buffers $inst
        } else {
            lappend others $iterm
        }
    }
    if {[llength $buffers] != 1 || [llength $others] == 0} continue
    set output [[[lindex $buffers 0] findITerm Y] getNet]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $output
        utl::info FLW 240 "port [$bterm getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind [[lindex $buffers 0] getName]"
        incr moved
    }
}
utl::info FLW 241 "$moved input port loads moved behind their port buffers"
