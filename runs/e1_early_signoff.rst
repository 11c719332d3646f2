E1: early sign-off of the constraints
=====================================

The first ``signoff run --early`` on a global placement failed in ``sdc``:

.. code-block:: none

   FAIL  sdc          19 of 23 items passed, 94 s
     fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
     fail output_delay/shift: m_axis_tdata[0], ... s_axis_tready: no [[timing.port]] gives output_ns

The specification gives the scan ports a budget only in ``shift`` and the
stream ports only in ``func``, while the SDC constrains every port in both
modes so that none is left unconstrained. The sign-off configuration now
gives each port in the other mode the budget of its own side of the block
(2.5 ns for the scan ports in ``func``, 9.6 ns and 2.5 ns for the stream
ports in ``shift``), matching the SDC. No specified budget changed. The next
early run passed:

.. code-block:: none

   PASS  constrained  19 of 19 items passed, 85 s
   PASS  exceptions   3 of 3 items passed, 85 s
   PASS  sdc          23 of 23 items passed, 86 s
   figures: timed_endpoints=45460 exceptions=12 excepted_endpoints=918 max_delays_ns=7
