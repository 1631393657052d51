Placed timing and the long paths in the RTL
===========================================

Both revisions were placed again after each RTL change below, with ``make place
BUILD=build/lead`` (G = 1, SS corner, 5% derates and 10% on the SRAM, 25 ps of setup
uncertainty, ideal clocks, wires estimated from placement). The target for this stage was
a worst slack within about 5% of the 851 ps period, better than -43 ps. Every figure rests
on the SRAM's typical-only timing view, so paths through the SRAM are estimates.

.. list-table::
   :header-rows: 1

   * - Commit
     - Base WNS / TNS
     - Final WNS / TNS
     - Worst path and change
   * - d1b01d0
     - -105.6 ps / -6.8 ns
     - -137.6 ps / -5.5 ns
     - SRAM read data through the count update and the quantizer (base), and the grant
       count of phase 0 into the GRANTS counter (final). The quantizer moved to the
       write-back cycle and the grant count became a register.
   * - f106124
     - -68.3 ps / -1.29 ns
     - -308.5 ps / -9.98 ns
     - The queue-state modify cycle: the forwarding compare drove a 46-bit mux select, and
       synthesis built the count update as a 16-bit ripple of full adders. The forwarding
       match is now found in the read cycle and registered, and the increment and decrement
       are written as prefix terms.
   * - 9c8abc2
     - -35.1 ps / -0.18 ns
     - -179.2 ps / -3.42 ns
     - The dropped-notice count of 32 inputs into the ERRORS counter in one cycle. The count
       is now registered ahead of the adder.
   * - 196864a
     - -46.6 ps / -0.67 ns
     - -32.6 ps / -0.16 ns
     - Final: the limit mark (a 16-bit compare of the served count) in series with the grant
       decision, now decided one cycle ahead. Base: the crossbar valid, found through the
       inverse match after the egress stop, and ``ahb_hrdata`` gated by the data-phase
       state.
   * - 344c8c4
     - +1.8 ps / 0
     - -19.3 ps / -0.44 ns
     - ``ahb_hrdata`` is driven by its register alone, and the crossbar valid takes the
       matched input's readiness and the output's own stop. The final revision's worst
       path is now the 32-bit add of the GRANTS counter, then the compare finalists.

Both revisions are within the target at 344c8c4. The last rows of the final revision's
endpoint report:

.. code-block:: text

   u_regs.grants[31]/D                        797.0  821.5  -19.3 (VIOLATED)
   u_compare.g_finalist[0].held[9]/D          802.1  811.9   -9.9 (VIOLATED)
   g_in[28].u_qstate.u_qram.bypass_data[5]/SE 751.6  761.0   -9.4 (VIOLATED)

The paths to scan-enable pins appear because the flow times ``scan_en`` unheld, so that
repair also sees the shift paths. In sign-off the ``func`` mode holds ``scan_en`` at 0
and the ``shift`` mode runs at 10 ns, so these paths are not functional misses.

Two specification changes came with these fixes. GRANTS counts at the edge that ends
phase 2, and ERRORS one cycle after the write-back of a dropped notice. The limit in
effect for the grants of a slot is the one held in phase 3 of the slot before.

Not run at this stage: the clock tree, routing, hold, the fast corner and the ``shift``
mode.
