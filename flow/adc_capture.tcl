# ADC capture branch

set block [ord::get_db_block]
set db [ord::get_db]

# capture flops: those whose data come straight from the ADC pins
# Each pin reaches its flops through the port buffer alone.
set flops {}
foreach term [$block getBTerms] {
    if {![regexp {^adc_[iq]\[\d+\]$} [$term getName]]} continue
    foreach iterm [[$term getNet] getITerms] {
        set buffer [$iterm getInst]
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            if {[regexp {^SDF} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                lappend flops [$load getInst]
            }
        }
    }
}
if {[llength $flops] != 32} { utl::error FLW 200 "expected 32 ADC capture flops, found [llength $flops]" }

# short branch from the adc_fclk pin
# The tree reaches the capture flops 130 to 145 ps after the pin (SS), and
# their data 35 ps after it: each bit's data minus clock delay was -100 ps. Two
# buffers near the flops make that branch about 75 ps, so data minus clock
# delay comes to about -40 ps, and the flops stay within 80 ps (5% of the
# period) of adc_fclk's mean arrival, sign-off's rule for port registers.
set x 0
set y 0
foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
}
set x [expr {$x / [llength $flops]}]
set y [expr {$y / [llength $flops]}]
set source [[$block findBTerm adc_fclk] getNet]
foreach {stage master} {first BUFx4f_ASAP7_75t_L second BUFx8_ASAP7_75t_L} {
    set buffer [odb::dbInst_create $block [$db findMaster $master] "adc_capture_buffer_$stage"]
    set net [odb::dbNet_create $block "adc_capture_clock_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
}
foreach flop $flops {
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect $source
}
utl::info FLW 201 "32 ADC capture flops on their own two-buffer branch from adc_fclk"
