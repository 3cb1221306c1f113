Trial ref: which register the port budgets count from
=====================================================

Run12's sign-off read hold at FF -14.3 ps over 1,162 endpoints, worst on input port paths
(``near_rdata[290]`` into the near port's skid registers), where the flow's own timer read
-6.4 ps over 3 endpoints on the ECO's extraction of the same route. The sign-off also read
setup -0.4 ps on the DRS ready input, where the flow read -22.8 ps. Trial ref looked for the
cause on run12's ``16_final.odb`` and ``16_final.spef`` (RTL f597ccd, flow 8bca882), in one
OpenROAD session with four threads and both corners, as ``16_final`` opens them.

Cause
-----

Both SDCs set every input delay with ``at_mean_arrival``, which adds ``-reference_pin`` for
the register nearest the mean clock arrival, chosen when the SDC is read. Every stage from
the tree on opened its database and read the SDC before any parasitics were loaded, so the
choice was made on bare wires. The trial printed the choice and the arrivals at each step:

.. list-table:: Reference register of ``clk`` and its rising arrival (ps, midway between early and late)
   :header-rows: 1

   * - Parasitics when the SDC was read
     - Register chosen
     - SS: register / mean
     - FF: register / mean
   * - none (the flow up to run12)
     - ``near_fail_slot[0]``
     - 325.7 / 305.5 (on the SPEF)
     - 203.2 / 189.2 (on the SPEF)
   * - the final SPEF (SDC read again after it)
     - ``u_far_queue...slice_data_q[5]``
     - 305.5 / 305.5
     - 189.0 / 189.2
   * - the sign-off's FF session
     - ``u_near_port...data_q[49]``
     - not read
     - its own pick at FF

So in the flow every input port path had its data 20 ps late at SS and 14 ps late at FF:
setup on input paths looked 20 ps worse and hold 14 ps better than at sign-off. For
``reg_clk`` the pick on bare wires (``ctl_bresp[1]``) was 6 ps late at FF.

Figures
-------

With the SDC read again after the SPEF, and the SPEF read again after it (a load that an
SDC sets after the parasitics is timed wrongly until they are read again), the flow's timer
on run12's final database gives::

    FLOW port budgets of clk from u_far_queue.gen_slice.gen_slice_data[6].slice_data_q[5]$_DFF_P_/CLK
    FLOW port budgets of reg_clk from command_request$_SDFFE_PP0P_/CLK
    PROBE setup SS -3.3 hold FF -14.7 hold SS -22.2 hold-count 1218 setup-count 1

.. list-table:: Run12's final database, three readings
   :header-rows: 1

   * - Reading
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - flow's timer, SDC before parasitics (run12's own log)
     - -22.8 ps
     - -6.4 ps, 3 endpoints
     - -1.4 ps
   * - flow's timer, SDC read again after the SPEF (trial ref)
     - -3.3 ps, 1 endpoint
     - -14.7 ps (1,218 endpoints at SS and FF)
     - -22.2 ps
   * - sign-off (run12)
     - -0.4 ps, 1 endpoint
     - -14.3 ps, 1,162 endpoints
     - -21.0 ps

The worst setup path of the second reading is the sign-off's (``host_drs_ready`` to
``host_drs_tag[14]``), with the new reference register's late arrival (331.2 ps) as the
data's start. The rest of the difference is the pick itself: with both corners loaded the
flow takes the register whose larger offset over SS and FF is least, where the sign-off picks
one per corner in a session of its own.

Fix
---

Commit 343cc56 (``flow_constraints_on_wires`` in the shared route procedures) reads the SDC
again, and the parasitics after it, once a stage has loaded its parasitics: after the tree
and in the repair on the placement estimate, at global route on its estimate, at each ECO
extraction, at the final extraction, and in the stage margin check. Each such stage logs
its reference registers as ``FLOW port budgets of CLOCK from PIN``. The tree's repair and the
ECO now see the input port hold paths as the sign-off does; run13 is the first whole run
with it.
