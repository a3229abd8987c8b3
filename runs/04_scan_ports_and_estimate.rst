Scan ports, the equivalence miss and the estimate unit
======================================================

Three more layouts were built from the current RTL and signed off in part
(``build/signoff/full2`` to ``full5``) after the fixes of :doc:`03_first_full_pass`. The
crossings check passed from the second of them on, with the bridge's handshake listed and
the reset bypass built from kit cells.

Two faults came from the scan ports:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
         fail undriven: 16 undriven nets and pins ...: port_buffer_scan_in_0_.A, ...
         fail drivers: 17 nets with drivers that can fight ...: scan_in[0], ...
   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 13636 registers' next states differ from the
              synthesised netlist: u_core_reset.first_stage
   FAIL  rtl          5 of 6 items passed
         fail registers: 1 of 13636 registers' next states differ from the RTL:
              u_core_reset.first_stage

* The clock-tree hook buffers the scan ports, which are stitched after the flow's own port
  buffering. It moved the port onto a new net, but a netlist ties a port to the net that
  bears its name, so the old net kept a second driver. The hook now leaves the port on
  its net and moves the cells behind the buffer.
* Synthesis ties ``scan_out`` low with the same TIELO that feeds the constant D of the
  core reset synchronizer's first flop. When the stitcher moved ``scan_out[0]`` off that
  net, the net kept the name ``scan_out[0]``, with the TIELO and the scan mux of the
  synchronizer's first flop on it. A netlist written from the database takes that net for
  the port, so the first flop read the end of chain 0: the ``drivers`` fault on
  ``scan_out[0]`` and the ``equiv`` and ``rtl`` misses were one cause. The project's own
  equivalence check, which pairs nets by connection and not by name, proved the same
  netlist equal to the RTL. A rename in the stitcher did not hold, because placement's
  repairs later moved the name again; the clock-tree hook now renames every net that
  bears a port's name without the port, and ``equiv`` passed on the next layout (see
  :doc:`05_second_full_pass`).

The worst placed path had grown to -69 ps: the estimate unit's scaled step fanned out to
43 multiplier inputs and fed three 16 x 16 products in one cycle. It now feeds four
16 x 11 products, each from its own copy of the register.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed WNS at the slow corner
     - -69.1 ps
     - -8.8 ps
   * - placed TNS
     - -1585 ps
     - -17 ps
   * - routed WNS, flow's final report
     - +21.9 ps
     - +20.6 ps
   * - synthesized cells
     - 56,600
     - 56,848
