r30: the IR view's activity from the workload
=============================================

The typical session of ``flow/views.tcl`` gave every net but the clocks 0.2
toggles a cycle at a duty of 0.5, because the project had no activity file
(r24). The specification's Power grid section sets the IR limit at the
sustained workload, which is the bench's ``+test=workload`` run, so the view
overstated the cells' power.

``scripts/workload_activity.py`` now builds the bench with Verilator on one
job, under a small top that opens a SAIF dump over the window where both lanes
run at full rate. The window starts at the bench's ``workload_start_ns`` figure
and ends when the first lane's script is done. Verilator's SAIF writer ignores
``$dumpoff`` and takes every bit as 0 before the dump opens, so the top ends
the run at the window's end, and a second dump of no length from the window's
start gives back the toggle that each bit at 1 counts at the opening. The
script writes each RTL bit's toggles a cycle and duty to
``build/activity/workload_activity.txt``, which ``make`` builds from the RTL,
the bench, the workload's cases and the script, and which the TT view now
depends on. The table is not committed.

.. code-block:: text

   window 2059.00 to 7217.47 ns, 4126.8 cycles of 1.25 ns
   read 82603 signal bits from build/activity/workload.saif (6.6 MB)
   83883 design bits with 1280 macro read-data pins, mean 0.0203 toggles a cycle

Names
-----

``read_saif`` cannot use the RTL's names on the flat database, whose register
instances carry the whole path in one name. The view therefore matches each
register by its name, ``u_lane0/u_lane_ingress.decode_instrument[0]_reg``
against the RTL bit ``u_lane0.u_lane_ingress.decode_instrument[0]``, and sets
the activity on its output with ``set_power_activity -pins``. The scan flops
drive QN, so the duty is inverted there. The SRAMs' read data take the
wrapper's ``rdata``, the clock gates' enables their RTL enable, and the input
ports their own bits. The clock ports keep the clock's activity. Everything
else is propagated by the timer from these pins, and a register that does not
match takes the activity of its data input. The view stops if fewer than 90%
of the registers match.

On r22's global-route database, read as the view reads it (TT Liberty,
placement parasitics, one thread):

.. code-block:: text

   views: the workload gives 10440 of 10987 register outputs (95.0%, mean 0.0126 toggles a cycle), 1287 of 1287 SRAM outputs and clock-gate enables and 472 input ports
   input       12199
   unannotated 359976

The 547 registers that do not match are the event FIFO's storage in each lane
(``data_q`` and ``user_q``), which synthesis names in words of two entries, and
the state and read-select registers of ``u_apb_bridge`` and
``u_register_file``, which it encodes afresh. The FIFO's word 1 reads ``data_q[1][0]`` to ``[127]`` for the
third entry, so those 128 bits a lane match the RTL's second entry instead.
Both entries stay nearly idle in the workload.

Toggle rates
------------

Registers matched in each unit, toggles a clk cycle over the window. Lane 1
is ``PD_LANE1``. ``u_apb_bridge`` runs on pclk and is counted in clk cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - unit
     - lane 0
     - mean
     - lane 1
     - mean
   * - ``u_crc_engine``
     - 194
     - 0.1417
     - 194
     - 0.1329
   * - ``u_update_control``
     - 190
     - 0.0469
     - 190
     - 0.0461
   * - lane's own registers
     - 1,171
     - 0.0091
     - 1,172
     - 0.0094
   * - ``u_insert_engine``
     - 1,565
     - 0.0068
     - 1,565
     - 0.0060
   * - ``u_resync_control``
     - 312
     - 0.0036
     - 312
     - 0.0037
   * - ``u_lane_ingress``
     - 1,355
     - 0.0027
     - 1,355
     - 0.0027
   * - ``u_event_builder``
     - 135
     - 0.0004
     - 136
     - 0.0004
   * - whole lane
     - 4,922
     - 0.0127
     - 4,924
     - 0.0121

The shared logic's 594 matched registers average 0.0152. ``u_power_control``
reads 0.0670, since its ``hold_count[0]`` toggles every cycle, and
``u_egress_arbiter`` 0.0209. The top's own registers read 0.0128,
``u_apb_bridge`` 0.0004, ``u_register_file`` 0.0003 and the reset
synchronizers 0. Of the 10,440
matched registers, 3,944 never toggle in the window. The input ports average
0.0067, the ingress data and user bits 0.0115. The gated clocks toggle 0.277 a
cycle in the insert engine, 0.111 in the event FIFO and 0.056 at the lane
tables, against 2.0 for clk, and the lane-1 gate stays open.

Power
-----

Both sessions ran ``flow/views.tcl`` at TT on
``r22/global_route/book_engine.odb``, the first from commit 20b7c34 and the
second with this change. The figures are in milliwatts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - group
     - 0.2 a cycle
     - workload
   * - sequential
     - 15.2
     - 5.44
   * - combinational
     - 19.6
     - 7.84
   * - clock
     - 9.43
     - 4.96
   * - macro (SRAM Liberty)
     - 23.3
     - 22.9
   * - total
     - 67.5
     - 41.1
   * - cells without the SRAMs
     - 44.2
     - 18.2

The clock group falls by half because the timer scales each gated tree by its
enable's duty. With 0.2 everywhere the gated trees drew as much as the open
ones. ``flow/ir_report.tcl`` sets each SRAM to 3.5 mW and scales by 1.25, which
gives about 66.6 mW for the report against 99.0 mW before. On r15, sign-off's
own workload on the final netlist gave the cells 13.0 mW.

Checks
------

With an activity table whose names carry a wrong scope, the view stops:

.. code-block:: text

   views: read 83883 signal bits from .../bad/activity/workload_activity.txt
   views: ERROR the workload gives 0 of 10987 register outputs, less than 90%

The script also fails when the run does not pass, when the window's figures
are missing, when no dump is written or when the dump ends elsewhere than the
window. Its build needs Verilator with ``--trace-saif``. The Debian 5.032 in
``/usr/bin`` lacks it and the script then stops at the build, while 5.046 in
``/usr/local/bin`` comes first on the path.

Not run
-------

* ``make views`` on a final database, and ``flow/ir_report.tcl`` with the new
  power. Its report still calls the power 0.2 toggles a cycle in its heading.
* The activity comes from the RTL, so glitches and the repair buffers'
  own nets are propagated by the timer rather than measured. Sign-off's
  ``power`` check on the final netlist has not been compared.
* The FIFO word naming above was read from the names and not traced through
  the netlist.
