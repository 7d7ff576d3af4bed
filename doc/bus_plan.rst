Ballarat-AEC bus plan
=====================

The twelve SRAM macros stand in two rows along the north and south core edges, with their pin edges
facing a channel of about 0.56 mm down the middle of the core. Nine of them are 2048x64 macros of
784 x 627 um whose obstructions cover Metal1 to Metal4. All logic lives in the channel and in the gaps
beside the middle macros: lane 0 between its four tap macros at the west end, lane 1 at the east end,
and the front end with the sequencer in the centre under the history macro (design plan, section
Floorplan). Every bus between a macro and its lane, and between the centre and a lane, is therefore
long. The design plan gives the buses and their widths (section Long buses) and the error loop with its
edge table (section Lane schedule and the error loop).

Routes
------

A bus can cross the core in two ways. It can run along the channel, where Metal1 to Metal5 are free for
signals apart from the Metal1 rails, or it can cross a macro on Metal5. Over each SRAM the grid puts 2 um
Metal5 straps on a 40 um pitch, which join the macro's Metal4 supply pins to the TopMetal1 straps above
(``flow/pdn.tcl``), and leaves the Metal5 tracks between the straps to signals. The global router keeps
15% of Metal4 and Metal5 in reserve and more of the lower layers (``flow/fastroute.tcl``).

Every bus runs in the channel:

- A tap macro's pins face the channel, and its lane sits in the channel between its four macros, so the
  tap read and write buses never need to pass over a macro.
- The history broadcast, the band parameters and the error return run east and west along the channel
  between the centre and the lanes, which is also where their stations stand.

Metal5 over the macros stays a reserve that a denser derivative can use between the grid's straps. In
run 013's layout a query of the routed DEF (separate from the bus plan script) found about 1,100 mm of
bus wire, of which less than 0.2 mm lies over a macro, all on Metal2 at the macro pins. About a third of
the bus wire is on Metal5, all of it in the channel.

Stations
--------

A station is an instance of ``bus_station``, one register a bit with an asynchronous reset, and every
station instance name contains ``_station``. The floorplan script writes the macro placement, which then
sources ``flow/stations.tcl``. That script finds the station flops by name and connection and fixes them
before global placement, so that the placer builds the rest of the logic around them:

- A station flop whose D or Q net reaches a macro pin is placed in front of that pin, in the nearest free
  row outside the two-row pin keep-out and as close to the pin's x as the row allows. This covers the
  read and write stations of every tap macro and the history read station.
- Every other station flop belongs to a bus named ``u_BUS_station_SIDE_INDEX``. The stations of one bus
  and side split the way from the centre of the history macro to the centre of the lane's four macros in
  equal shares, index 0 nearest the centre, and fill the rows from the middle of the channel outward.

A station flop that fits neither rule is left to the placer with a message (FLW 902). These are the
history read station's seven control bits (sweep start, pair start, pair index and history valid), whose
D inputs come from the sequencer and not from the macro.

.. list-table::
   :header-rows: 1

   * - bus
     - stations
     - placed
   * - tap read (8)
     - ``u_read_station_<stream>`` in each ``lane_cluster``
     - in front of the macro's read data pins
   * - tap write (8)
     - ``u_write_station_<stream>``
     - in front of the macro's enable, write, address and data pins
   * - history broadcast
     - ``u_history_read_station`` in ``hop_sequencer``, then ``u_history_station_west_0``, ``_west_1``,
       ``_east_0``, ``_east_1``
     - read station in front of the history macro's read data pins, then at one and two thirds of the
       way to each lane
   * - band parameters
     - ``u_param_station_west_0``, ``_west_1``, ``_east_0``, ``_east_1``
     - at one and two thirds of the way to each lane
   * - error return
     - ``u_error_station_west_1``, ``_west_0``, ``_east_1``, ``_east_0`` (in the order the data passes)
     - at two and one thirds of the way from each lane

The read stations stand at the pins because a 2048x64 read takes 9.0 ns of the 11.428 ns cycle at the
slow corner, which leaves no room for wire between the macro and the register. The next cycle then carries
the tap across the lane to its multiplier. The write stations stand at the pins so that the lane's
requests get a whole cycle to reach them, and the macro sees a short path from a register on the same
clock. The history read station follows the tap read stations for the same access time.

The channel stations carry no loop. Equal shares make their stages equally long, about 0.8 mm each over
the 2.4 mm between the history macro and a lane. The band parameter and error return stations share the
targets of the history stations and take the free places nearest to them.

Clocking and the error loop
---------------------------

Every station is one register stage on ``clk``. The stations in the core run on ``clk`` itself. A lane's
stations run on the lane's gated clock from its ``clock_gate`` and stay on the lane's leaves. Its four
tap macros take an early branch that leaves the lane's tree above the gate through a copy of the gate
(design plan, section Macro clocks), and in release 1.1 (run 026) their clock pins came 0.93 to 1.57 ns
ahead of their leaves at the slow corner. A read station therefore no longer sees its macro's own clock
edge, and the two tap hops change as follows:

- The read hop starts earlier and gains 1.05 times the offset less 10% of the clock delay below the split,
  since 5% OCV applies to both branches below it.
- The write hop pays the offset out of its setup slack, which was 9.2 ns or more on the tap write, enable
  and control pins at the slow corner in release 1.0 (run 019). In return its hold at the macro pins
  needs almost no delay cells (next section).

.. list-table::
   :header-rows: 1

   * - worst setup at the slow corner
     - release 1.0, sign-off (run 019)
     - release 1.1 (run 026), tree stage, estimated wires
   * - tap read hop
     - +1.19 ns
     - +2.07 to +2.58 ns
   * - tap write hop
     - +9.20 ns
     - +8.54 to +9.07 ns

The lane gate and its copies stay open for one cycle after the lane's last station request, so that every
station ends idle, with its macro's enable low, before they close. No bus path has a timing exception, so
every stage is timed as a single cycle.

The tap read and write stations are edges 1 and 8 of the error loop. The loop is exactly 9 cycles from
the macro taking the read of a band's last filter tap to it taking the write of the first updated tap, so
neither tap bus can take another station. Where a floorplan makes a tap bus too long for one cycle, the
lane has to move closer to its macros.

The other buses add a fixed latency that the schedule absorbs:

- The history broadcast passes three stations to each lane. The sequencer sends the lane controls
  (sweep start, pair start, pair index, history valid) through the same stations as the history word, so
  they reach the lane in step with it. The sequencer holds ``sweeping`` for 2,112 cycles, which covers
  the lanes' sweep of 2,048 cycles behind the three stations.
- The band parameters pass two stations to each lane. A word travels with its valid bit and must reach
  the lane between c(k-1) + 600 and c(k) (design plan, section Unit interfaces), a window of hundreds of
  cycles.
- The error return passes two stations from each lane, and each error must be back before c(k) + 700.

The stations are reset asynchronously by the engine reset. Its recovery path into the write stations at
both ends of the die was the worst setup path of runs 015 to 017 (60 buffers, 9.1 ns, record "Runs 015
to 017").

Repeaters and hold delay cells
------------------------------

No repeater is placed by hand. The stations are the only cells that the plan places on a bus, and the
repair of the flow does the rest:

- After global placement, the repair buffers the nets that break the slew, capacitance or fanout limits,
  and then repairs setup on the placement (``flow/hooks/post_resize.tcl``).
- After the clock tree and the macro clock branches, setup and hold are repaired with the tree built
  (``flow/hooks/post_cts.tcl``). Hold aims for ``HOLD_SLACK_MARGIN`` (0.1 ns in run 013, 0.2 ns from
  run 016 to release 1.0, 0.10 ns from release 1.1).
- After global routing, the repair runs again on the global routes.
- From run 017 on, a hold ECO on the routed database repairs hold with extracted wires in the functional
  and then the shift mode (``flow/eco_hold.tcl``). From release 1.1 it first repairs setup to 0.85 ns in
  the functional mode.

In release 1.0 the write stations needed hold delay cells in front of the SRAM inputs. A write station
stood next to the macro's pins on the same clock branch, so the path from it was shorter than the hold
time that the kit's Liberty gives the macro's address, data and control inputs, and the hold repair added
delay cells between the station and the pins. From release 1.1 the macro clock comes early by the offset
that this hold needs, and the delay cells are gone except a few. Of the 75 in release 1.1 (run 026), 60
stand on the far tap macros m0 even and m0 odd, whose branches stay short of the hold margin, and 15 on
the window, frames and history macros. The read buses need none, since the macro's own access delay comes
before their stations. ``make cell-causes`` counts the cells by cause:

.. list-table::
   :header-rows: 1

   * - in front of macro input pins
     - release 1.0 (run 018)
     - release 1.1 (run 026)
   * - delay cells
     - 1,796
     - 75
   * - ``sg13g2_buf_1``
     - 449
     - 283

The bus plan script counts buffers and inverters as repeaters and the kit's delay cells as hold delay
cells. It splits each bus into its trunk, from the driving register or macro pin through the stations to
the receiving register or macro pin, and its side branches, which leave a station towards other logic.
On release 1.1's layout (run 026) the table below shows:

- The tap write buses carry 20 to 163 trunk repeaters. Only the two far macros of lane 0 keep hold delay
  cells, 12 on m0 even and 48 on m0 odd, where release 1.0 had 151 to 199 on every tap write bus. Each
  bit of the lane's write data leaves one gate that feeds all four write stations, and those bits are
  the longest nets of the buses, 2.1 mm. The worst write stage keeps +5.87 ns, the offset paid.
- The side branches are 13 bits of each write station (enable, write and the 11 address bits) that feed
  the lane's error-loop measurement (``loop_pending``, ``loop_pair``, ``loop_cycles``, ``loop_seen``)
  for the ``LOOP`` status register. They carry at most two repeaters, and their worst stage has 2.9 ns
  in hand.
- The tap read buses carry no more than one repeater each, and their worst stage is the macro's access
  into the read station or the next hop into the multiplier (+1.57 ns at worst, +1.19 ns in release
  1.0). The history buses' worst stage is likewise the history macro into its read station (+2.28 ns,
  +1.23 ns in release 1.0).

A query of run 013's routed DEF (separate from the bus plan script) placed the write buses' repeaters.
On the buses of the outer macros (m0 and m3), 54 to 71 of them sat between the lane's request logic and
the write station, since the placer puts the shared write data gates near the middle of the lane, up to
about 1 mm in a straight line (1.35 mm along x and y) from the outer stations. Between each write
station and its macro sat 12 to 26 repeaters besides the delay cells. Between run 013 and release 1.0
the layout grew by 5,890 cells, and run 019 sorted them by cause. Most were hold cells away from the
macros, 3,878 more on scan data pins only, which the functional SDC times at every flop, and 1,181 more
on functional pins. Only 344 more stood in front of the SRAM inputs, which took the tap write buses from
142 to 151 delay cells in run 013 to 151 to 199.

Routed table
------------

``make bus-plan-doc`` runs the bus plan script (``make bus_plan``) on a routed layout with the sign-off's
slow-corner SPEF and writes its table to doc/bus_plan_table.rst, included below. ``SCRIPTS_DEF`` and
``BUS_PLAN_SPEF`` name the layout and the SPEF, and the file's first lines name both. The target fails,
and leaves the file as it was, when any trunk or branch stage has negative slack or the script cannot
read the layout. The table below comes from release 1.5's layout and the slow-corner SPEF of its whole
sign-off, both of run 044 (``make signoff`` on a clean checkout of 6b039da), with the defaults
``SCRIPTS_DEF=build/ballarat/final.def`` and ``BUS_PLAN_SPEF=build/signoff/full/parasitics/slow_1p08V_125C.spef``.
Its worst stage is the trunk of the m0 odd tap read bus at +2.127 ns.

The history buses each count the read station, which both share, and its stage. Bits are the station
flops that synthesis keeps.

.. include:: bus_plan_table.rst

For a derivative
----------------

- Keep ``_station`` in every station name and the ``u_BUS_station_SIDE_INDEX`` pattern for channel
  stations. The placement follows the names and the macro pins, so a moved macro or lane moves its
  stations with it.
- A station added to a channel bus takes the next index, and the shares are redrawn. It delays its bus
  by one cycle. The history controls travel with the history word and stay in step with it, but the band
  parameter and error return windows of the design plan must still hold at the lane and at the
  sequencer, and the testbench must be run again.
- No station can be added to a tap bus. A floorplan with one lane (``LANES`` = 1) puts all eight tap
  macros around that lane, and each of its tap buses must still cross in one cycle.
- Metal5 over the macros is unused by the buses and remains available between the grid's straps.
