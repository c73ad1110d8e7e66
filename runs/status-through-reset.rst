Status crossing through a register reset
========================================

After the crossing mend (runs/crossing-resets.rst), a register reset still cleared the status
crossing's handshake, since ``hresetn`` is the reset of that crossing's reading side. No copy was
taken while it was low, and the first copy after the release came only once the request had passed
the two synchronizer stages. Until then STATUS and the LAST registers returned the copy taken when
the reset began, however long ago that was. The interface specification (Registers) bounds their age
at 8 ``hclk`` cycles, also in the first cycle after a reset.

Cause and fix
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - seen
     - cause
     - fix
   * - after a register reset held while a batch closed, the reads in the first four ``hclk``
       cycles returned BATCHES_DONE of the batch before, BATCH_OPEN 1 and the older LAST values
     - ``hresetn`` held the status crossing's ``hclk`` toggles at 0 and its ``clk`` side in reset
       until two ``clk`` edges after the release, while ``current_copy`` kept the old copy
     - the status crossing's handshake is cleared by the core reset alone, as ``hclk`` sees it after
       the reset synchronizer and the two-flop synchronizer (``SOURCE_CLEARS`` of ``gsu_cdc_bus``);
       a register reset leaves it copying

The mend is in commit a5b9b2e and its test in d9ff395, the commit before it. The configuration
crossing is built as before. In the status crossing the ``hclk`` toggles are now cleared at ``hclk``
edges by that synchronized core reset, and the ``clk`` side at once through the reset synchronizer
``u_link_reset_sync``, which takes the synchronized core reset in place of ``hresetn``. The top's
sign-off configuration lists that path as a reset crossing, and ``hresetn`` now reaches ``clk`` only
through the configuration crossing. A core reset still keeps the copy for two ``hclk`` edges, then
clears it until two transfers later.

Test
----

The new part of ``status_reset`` (tb/README.rst) closes a two-hop batch while ``hresetn`` is low,
holds the reset 300 to 800 ``clk`` cycles longer and reads in every ``hclk`` cycle from the first after
the release, three times. On d9ff395, before the mend, it failed with 12 errors, four in each trial:

.. code-block:: text

   ERROR: status reset: read 1 after hresetn (register 024) returned 00010002, expected 00020001
   ERROR: status reset: read 1 after hresetn (register 028) returned 00000000, expected 00000001
   ERROR: status reset: read 1 after hresetn (register 02c) returned 00000000, expected 000000c8
   BENCH FAIL status_reset: 12 errors, first: status reset: read 1 after hresetn (register 024) returned 00010002, expected 00020001

From the fifth read on the old RTL returned the right values. After the mend ``status_reset`` passes at
seeds 1 to 5, and all 17 runs of the bench and the probe runs ``config_cdc`` and ``reset_edges`` pass.

Write lag after a register reset
--------------------------------

The configuration copy counts again only from the second transfer after a register reset, so a
write right after ``hresetn`` can wait one more round of the handshake. The probe run ``write_lag``
counts each write's lag in ``clk`` cycles, from the ``hclk`` edge that ends its data phase to the first
``clk`` edge after ``reg_enable`` rises, at 31 phases of ``clk`` against ``hclk`` and eight points of the
handshake (248 writes a case). With the RTL of a5b9b2e:

.. list-table::
   :header-rows: 1

   * - write
     - shortest
     - longest
   * - steady state
     - 8
     - 16
   * - first ``hclk`` cycle after ``hresetn``, released 0.2 to 2.0 ns after an edge
     - 12
     - 22
   * - second ``hclk`` cycle after ``hresetn``
     - 10
     - 20
   * - first ``hclk`` cycle after ``rst_n``
     - 10
     - 12

The interface specification (Registers) now gives 22 cycles for a write whose address phase is in the
first ``hclk`` cycle after ``hresetn`` is released, and 20 for every other write. With a bound of 19
the run fails on 67 to 93 of the 248 writes at each release offset, and with 21 on the writes of 22.
