r04: rst_n restarted the design from a stale ENABLE
===================================================

Command: ``signoff run signoff/xeng.toml --only lock,design,bench`` on the
first complete RTL. Two runs failed:

.. code-block:: text

   fail run/test=reset_traffic: reset_traffic: ERROR after rst_n: STATUS 00011, expected 00000
   fail run/test=coef_reset: coef_reset: ERROR evaluation and running off after rst_n: STATUS 01011, expected 00000

After ``rst_n`` alone, with ``CTRL`` still holding ENABLE and EVAL_EN from
before, the design started running and evaluating on its own. The
specification says that the ``clk`` domain acts on these bits only after it
has seen each of them low, so that evaluation never resumes from a
coefficient memory that the reset may have damaged. The edge detectors'
previous values reset to 1, but the synchronizers in front of them reset to
0, so the first sample after reset was a low that made the old high look
like a new rising edge. The two synchronizers now reset to 1.

.. list-table::
   :header-rows: 1

   * - Bench
     - Items passed
   * - before (the third failure was the workload's throughput bound, still set for 16 array cells)
     - 12 of 15
   * - after
     - 15 of 15
