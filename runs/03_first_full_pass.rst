First full pass to GDS and sign-off
===================================

The first routed layout (netlist of 16:42, before the bridge's last fixes) went through
the clock tree, global and detailed routing, fill and the GDS merge, and then through
the whole sign-off command (``build/signoff/full1``, 44 minutes on 8 cores).

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup slack, worst of func and shift, slow corner
     - +22.0 ps
   * - hold slack, fast corner
     - +10.4 ps
   * - clock latency, skew, port-register spread (sign-off)
     - 284 ps, 19.7 ps, 10.0 ps
   * - clock slew at the typical corner
     - 32 ps
   * - router violations
     - 0
   * - utilization, final
     - 60.1%
   * - power on the workload
     - 63.4 mW (53.0 mW of it in the SRAMs)
   * - static IR drop
     - 1.91% (13.4 mV)

The verdict was SIGNOFF FAIL with 23 checks passed and six failed:

.. code-block:: text

   FAIL  structure    2 of 6 items passed
         fail latch: 6 latches not listed under [[allow]] what = "latch": scan_lockup_11, ...
         fail unread_input: 15 unread inputs not listed ...: blk_size[0], hburst[0], ...
         fail undriven: 31 undriven nets and pins ...: port_buffer_blk_size_0_.A, ...
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 11914 crossings with no [[crossing]] entry: rst_n (asynchronous)
              to u_zero_qp.valid1 (clk), ...
   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 13631 registers' next states differ ...: u_core_reset.first_stage
   FAIL  gatesim      20 of 22 items passed
         fail final/test=fabric_reset: ... hreadyout not high right after hresetn fell
   FAIL  rtl          3 of 6 items passed
         fail outputs: 2 of 94 outputs differ from the RTL: hreadyout, hresp
   ERROR record       runs/signoff.csv has no row for rcmd

Causes and fixes:

* The 11,914 crossings came from the reset synchronizers' test-mode bypass. Synthesis had
  built ``test_mode ? ~rst_n : synchronized`` as an OA222 with a consensus term, so the
  case analysis on ``test_mode`` could not cut ``rst_n`` from the synchronous reset of
  every register. The bypass is now an AO22 and two inverters from the kit, kept by
  synthesis, and ``core_ready``, an AND of two signals in front of the bridge's
  synchronizer, is now one register. The bridge's handshake levels and words are listed
  as synchronized and qualified crossings.
* The port buffers that the clock-tree hook adds for stitched scan ports were also put on
  the inputs that the interface leaves unread, where they drove nothing and fought the
  port. Unloaded ports are now skipped, and the unread inputs, with the lockup latches,
  are listed with their reasons.
* ``gatesim`` and ``rtl`` failed because this layout predates the bridge's change that
  holds ``hreadyout`` high while ``hresetn`` is low; the bench had moved on. The next run
  is built from the current RTL.
* Mutants passed in this run: 27 of 30 in the main draw (two of them by hanging the
  bench) and 19 of 20 in the control draw, with the bench's new runs in place. The three
  survivors of the main draw were a clock gate's test enable held on, one bit of a reset
  value that is overwritten before use, and bit 28 of ``write_q2`` in the bypass.

Not checked here: the DRC deck ran on 54 of the die's 266 windows, as the command samples
them, and the SRAMs are black boxes in DRC and LVS.
