ECO on the routed database
==========================

The ECO stage extracts the routed wires and repairs what they still miss. On the first routed database, 26 endpoints at FF had less than 3 ps of hold. All were register-file and scratchpad input ports, such as:

.. code-block:: text

   Startpoint: sp_rdata_data[396] (input port clocked by clk)
   Endpoint: g_lane[6].u_lane.sp_read_q[12]$_DFF_P_
   Corner: ff
                  162.9  162.9   clock network delay (propagated)
                    0.0  162.9 v input external delay
      0.6    6.2    0.4  163.4 v sp_rdata_data[396] (in)
      8.6   71.9   38.0  201.4 v input1982/Y (HB1xp67_ASAP7_75t_R)
            72.8    4.4  205.7 v g_lane[6].u_lane.sp_read_q[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                  194.7  194.7   clock network delay (propagated)
                   10.0  204.7   clock uncertainty
                    2.2  207.0   library hold time
                          -1.3   slack (VIOLATED)

The miss depends on which register the SDC takes as the reference for the port delays, the one nearest the mean arrival. Sign-off times each corner alone and picks that register per corner, and with the typical corner loaded as well the misses moved by about 2 ps. The ECO therefore works to a hold margin of 3 ps with all three corners loaded.

A hold repair over the whole design added 1,789 buffers for these 26 endpoints and routed 3,570 nets again. Giving each endpoint under the margin a delay cell of its own did the same work with 26 cells:

.. list-table::
   :header-rows: 1

   * - ECO
     - cells added
     - nets routed again
     - endpoints under 3 ps after
   * - hold repair
     - 1,789
     - 3,570
     - 0
   * - one delay cell per endpoint
     - 26
     - 52
     - 0

Both routed to the same 26 violations as before the ECO, which are the floorplan's (see the routing record).

The ECO also runs slew repair where the extracted wires break a limit, and gives a port its buffer back where repair merged it into the logic behind (two ports on the database of commit 272ca64). Setup misses go to setup repair, which could only resize cells on the W port gate's enable and left it 11 ps short there.
