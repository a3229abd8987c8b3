Interface mends, release run
============================

Commit abeba0c carries the mended sources and the rows of ``rcmd`` and ``rcmd_1100`` that
their record run wrote (run record *Interface mends on new layouts*). A fresh clone of it,
beside the locked files and with ``build/`` a link to an empty folder, ran:

.. code-block:: sh

    make signoff THREADS=14 SIGNOFF_ARGS=--release

Both layouts were made side by side with 7 threads each, and each grade's whole sign-off
and own checks then ran one after the other, in 70 minutes. The final DEFs equal
the record run's by SHA-256 (``0241c749bdbb3f9c...`` at 1.0 GHz, ``abd15506389ce6b4...`` at
1.1 GHz), so the record check compared the same layouts with their rows under the
release bars. The lines of the run, 1.0 GHz then 1.1 GHz:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  slack        48 of 48 items passed, 256 s
   PASS  mutants      2 of 2 items passed, 1102 s
   PASS  gatesim      24 of 24 items passed, 1170 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 149 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rcmd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ...
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 121 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rcmd_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   View check: passed                          (both grades)
   VIEWS REFERENCE PASS                        (both grades)
   insertion, late: 304.0 ps / 310.3 ps (limit 350.0)
   skew among all sinks: 25.1 ps / 26.7 ps (limit 80.0)
   SLVT 6.8% of 67203 cells / 12.7% of 68746 cells in 6_final.odb (limit 35.0%)
   Loops found: 8 of 8, worst slack 51.912231 ps / 63.101440 ps
   SCAN PASS 16 chains, 13851 of 13851 flops, 4411 shifts   (both grades, both hclk leads)
   XCHECK PASS: control outputs known for 400 cycles from reset   (both grades)
   SPARE PASS 48 islands, 1056 cells, every cell within 20.0 um of an island centre (farthest 18.05 um / 18.24 um)
   18 passed, 0 failed (grades 1000 1100)

The figures are the record run's, as the record check confirms: setup +24.1 and +32.4 ps,
hold +10.7 and +11.0 ps, 63.4 and 69.8 mW, static drop 1.76% and 1.95%, loops +51.9 and
+63.1 ps. The sign-off's notes are those of the record run, and nothing is pending:
``signoff/pending`` does not exist, and no check was left out or waived.

The structure check's items of that run, the same at both grades (``report.json`` of each
grade, *structure*):

.. code-block:: text

   unread_input  pass  0 unlisted unread inputs
   listed        pass  0 [[allow]] names that match no finding
   note: unread inputs that are listed: 14

The 14 listed bits are ``htrans[0]``, ``hburst[2:0]``, ``hprot[3:0]`` and
``la_data[63:58]``. The unread-input entry of both grades' sign-off configuration no
longer names ``blk_size[0]``, so the check passed on netlists that read the whole
``blk_size``, as the pairing rule of the interface (*Decisions*) needs.
