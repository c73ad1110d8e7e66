Bus crossings: outputs that change only at the reading clock's edges
====================================================================

The repaired bus crossings (runs/rtl-repairs.rst) cleared both handshakes at once on a reset of
either side. The same asynchronous clear dropped the copy's validity, ``dst_valid`` of the
configuration crossing and ``dst_current`` of the status crossing, and flops of the reading domain
that were not in reset sampled them without a synchronizer. The mend is in commit 2097e24, its test in
the commit after it. Only ``gsu_top`` changed, so the slice's layout is the same as before.

Cause and fix
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - seen
     - cause
     - fix
   * - a STATUS read registered 10 to 200 ps after a core reset reached the core returned 0, because
       ``ahb_hrdata`` sampled ``status_view`` just after it changed
     - ``dst_current`` was cleared at once by the reset synchronizer that carries the core reset into
       ``hclk``
     - a core reset no longer clears the status handshake; ``hclk`` sees it through the reset
       synchronizer and a two-flop synchronizer, and ``dst_current`` is a flop cleared by that
   * - ``s_seed_tready`` fell at the first ``clk`` edge after ``hresetn`` fell, at every offset
     - ``dst_valid`` of the configuration crossing, and with it ``reg_valid`` and ``reg_enable``,
       was cleared at once
     - as above for the register reset into ``clk``; ``reg_enable`` now falls at the second or third
       edge and ``s_seed_tready`` one edge later
   * - the copy gates' enables (``capture``) changed between edges when a reset cleared a pending
       copy's toggles, which can cut the gated clock short and tear the copy
     - the reset of the writing side cleared the reading side's toggles at once
     - only the reading side's own reset clears them, at its edges; the writing side's toggles are
       still cleared at once by the reading side's reset, as the slip repair needs

Since a reset of the writing side now leaves the handshake running, the first copy after it may carry
holding registers loaded before it. The copy counts again from the second transfer, so one edge of
``hresetn`` still cannot bring ENABLE back (the ``fabric_pulse`` run). The holding registers' clock
gate can still stop at once when the reading side's reset clears the writing side; that happens only
while no copy is due, and the registers are loaded again in full before the next request.

Test
----

The probe run ``reset_edges`` (tb/README.rst) watches seven signals of both crossings and fails on a
change at any time other than a rising edge of the reading clock, and checks the STATUS read and
``s_seed_tready`` at the ports. On the RTL before the mend (0392ae5) it failed with 48 errors:

.. code-block:: text

   ERROR: u_status_cdc.dst_current changed at 1241.875 ns, 2490 ps after the last rising hclk edge
   ERROR: STATUS read registered at 1241.885 ns, 10 ps after the core reset reached the core, returned 00000000 instead of 00010001
   ERROR: u_config_cdc.dst_valid changed at 8354.365 ns, 1240 ps after the last rising clk edge
   ERROR: hresetn 10 ps before a rising clk edge: s_seed_tready fell at clk edge 1 after hresetn
   ERROR: u_config_cdc.capture changed at 11038.095 ns, 1220 ps after the last rising clk edge
   BENCH FAIL reset_edges: 48 errors, first: u_status_cdc.dst_current changed at 1241.875 ns, 2490 ps after the last rising hclk edge

Changes off the reading clock's edges over the whole run, before and after the mend:

.. list-table::
   :header-rows: 1

   * - signal
     - before
     - after
   * - ``u_config_cdc.dst_valid``, ``reg_valid``, ``reg_enable``
     - 36 each
     - 0
   * - ``u_config_cdc.capture``
     - 4
     - 0
   * - ``u_status_cdc.dst_current``
     - 71
     - 0
   * - ``status_view``
     - 9
     - 0
   * - ``u_status_cdc.capture``
     - 18
     - 0

After the mend the run passes at seeds 1, 2 and 3: every status offset reads 0x00010001 at the
target edge and once more, and ``s_seed_tready`` falls at the third ``clk`` edge at every ``hresetn``
offset. ``config_cdc`` and all 18 runs of the sign-off bench pass on the mended RTL.

The top was laid out again from 2097e24 and signed off at 477ecda (runs/top-signoff-3.rst). Its
mutant check drew mutant ``all 21`` (the second stage of the status crossing's reset
synchronizer for the core reset left out of that reset), which survived until commit cf37758 added a
``status_reset`` case for it (tb/README.rst).
