Netlist names after the ADC capture branch
==========================================

The first whole sign-off run on route2 stopped four checks (rtl, structure,
crossings, equiv) at the netlist:

.. code-block:: text

   ERROR rtl  ... final.v:214225: ERROR: Cannot add cell `\adc_capture_clock_first'
   because a signal with the same name was already created at final.v:49616

``flow/adc_capture.tcl`` had given each branch buffer the name of the net that
it drives. The database takes that, and the Verilog reader refuses it. The
buffers are now ``adc_capture_buffer_first`` and ``adc_capture_buffer_second``,
and their nets keep ``adc_capture_clock_*`` (route3). Every other cell that the
hooks add has a name apart from its net's. The layout did not change otherwise:
route3 repeated route2's figures exactly, since the flow runs on 8 threads
with fixed settings.
