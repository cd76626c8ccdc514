Per-lane skew of route4
=======================

This is the summary table of the per-lane skew report, copied as generated.
``make clock-check-final`` wrote the report from the final layout of route4
(``6_final.odb`` with its extracted SPEF), in the functional mode at SS and
at FF, and ``make handoff`` copies the whole report, with every ADC bit and
DAC bit, into the hand-off as ``build/handoff/lane_skew.rst``.

Times are in ps, from the timer with OCV derates, late and early. For the ADC
lane the figure is each bit's pin-to-flop data delay minus the adc_fclk
pin-to-flop clock delay (limit ±100 ps). For a DAC lane it is each bit's
switching time after its core_clk edge minus the forwarded clock's insertion,
which puts the midpoint between forwarded clock edges at 0 (window ±150 ps).
The fclk insertion runs from the core_clk pin to the ``dac_fclk`` pin, early
to late.

.. code-block:: text

   ======  =====  ===========  ==============  ==============
   corner  lane   clock        fclk insertion  skew or window
   ======  =====  ===========  ==============  ==============
   SS      ADC    adc_fclk     -               -43.7 to -15.1
   SS      DAC 0  dac_fclk[0]  298.9 to 360.9  -77.5 to +58.1
   SS      DAC 1  dac_fclk[1]  310.0 to 375.9  -84.8 to +70.3
   SS      DAC 2  dac_fclk[2]  303.3 to 367.6  -86.2 to +59.8
   FF      ADC    adc_fclk     -               -24.5 to -12.5
   FF      DAC 0  dac_fclk[0]  175.7 to 206.4  -37.9 to +29.6
   FF      DAC 1  dac_fclk[1]  182.0 to 213.4  -43.6 to +28.6
   FF      DAC 2  dac_fclk[2]  179.0 to 210.4  -43.9 to +27.6
   ======  =====  ===========  ==============  ==============

Every figure is inside its limit. The forwarded clocks spread by 15.0 ps at SS
and 7.1 ps at FF (late insertion, limit 100 ps), and the worst insertion is
375.9 ps at SS (limit 420 ps). The shift mode gives the same figures.
