Antenna areas in the partition's abstract
=========================================

``write_abstract_lef`` gives the pins of ``tvr_part.lef`` no antenna areas.
The top's antenna check therefore saw no gate behind a partition input and no
driver behind a partition output, and sign-off's antenna check on top_route_6
noted::

    not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of tvr_part

The abstract stage now passes each abstract through ``flow/antenna_lef.py``.
The script reads the level's routed database and gives every signal pin the
gate area (``ANTENNAGATEAREA``) and diffusion area (``ANTENNADIFFAREA``) of
the cell and macro pins on its net, taken from their own LEF, and the metal
and cut area of the level's own wiring on that net
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``). The rest of the LEF
stays byte for byte as ``write_abstract_lef`` wrote it. The script stops, and
writes no LEF, when a pin of the LEF is not a pin of the layout or the
reverse, when a pin has neither a gate nor a driver, when a gate on a pin's
net has no antenna area in its own LEF, or when the abstract already holds
antenna lines. All but the second case were seen to fail on a bad input. With
a gate of no antenna area added to a copy of the partition, the abstract
stage stopped and left no ``tvr_part.lef``::

    SystemExit: Error: antenna_lef: pin adc_data[5]: bare_gate_0/A (bare_gate) has no antenna area in its LEF
    make: *** [flow/flow.mk:105: tvr_part-abstract] Error 2

Partial areas
-------------

The kit's metal rule is cumulative (``ANTENNACUMAREARATIO 200``, raised to
3,200 or more once 0.16 um2 of diffusion joins), so the partition's own
wiring adds to the ratio of its gates once the top's net joins them. The partial areas
are written for that reason. OpenROAD 26Q2 does not read them. On net4585 of
top_route_6, with a trial gate area of 0.05 um2 on the partition pin, adding
50 um2 of partial metal on Metal2 and Metal3, or an ``ANTENNAMAXAREACAR`` of
190, left the ratio on Metal3 unchanged at 40.96. The top's checks judge the
partition's pins by gate and diffusion area alone.

Run part_antenna_1
------------------

``make -f flow/flow.mk tvr_part-abstract`` ran on a copy of the work folder
that holds the routed partition on which top_route_6 was built (three
sessions, 2 threads, 1 min 18 s). Each session reported::

    Antenna: 277 input pins, 277 with gate area 0.1092 to 2.9016 um2, 31 with diffusion area 2.0154 to 4.0308 um2
    Antenna: 93 output pins, 93 with diffusion area 0.7068 to 0.7086 um2
    Antenna: wrote 370 pins into .../tvr_part/base/tvr_part.lef

The 31 inputs with a diffusion area hold diodes from the partition's own
antenna repair. Every output is driven by a ``sg13g2_buf_1`` or
``sg13g2_buf_2``.

The top was not routed again. The new areas were copied onto the
``tvr_part`` master in a copy of top_route_6's routed database, and
``check_antennas`` ran on it, once as routed and once with the 1,472
partition-edge diodes disconnected. Of these diodes, 1,100 are on nets that
end at partition inputs and 372 on nets that a partition drives. In all,
1,304 nets end at partition pins, and a net counts as judged when the check
reports a gate on it.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Edge diodes
     - Nets judged
     - Partition inputs judged
     - Nets over a limit
     - Worst ratio at a partition input
     - Worst ratio at a top gate
   * - without areas
     - connected
     - 703
     - 0
     - 0
     - none
     - 180.58 of 200
   * - with areas
     - connected
     - 1,304
     - 1,108
     - 0
     - 166.71 of 200
     - 180.58 of 200
   * - without areas
     - disconnected
     - 703
     - 0
     - 206
     - none
     - 1,242.29 of 200
   * - with areas
     - disconnected
     - 1,304
     - 1,108
     - 180
     - 2,938.11 of 200
     - 887.64 of 200

With the diodes disconnected, 115 of the 180 nets are over the limit at a
partition input and 75 at a top gate. Top gates fail less often than before
(75 against 206) because each partition driver's diffusion now joins at the
pin. Sign-off's antenna check, run on both copies with
``--only antenna``, gave::

    PASS  antenna      1 of 1 items passed, 50 s
    FAIL  antenna      0 of 1 items passed, 67 s
            fail nets: 180 nets break an antenna rule: fit_acc[13] on Metal3 at place19831/A (ratio 428.28, at most 200.00), fit_acc[2] on Metal4 at u_part2/fit_acc[2] (ratio 292.59, at most 200.00), ...

The first run's report has no note, where top_route_6's sign-off named the
partition's inputs as not checked.

The partition's own wiring
--------------------------

The top's check leaves out the partition's wiring on each input net. As an
estimate, the partition's own cumulative ratio on each input net (from
``check_antennas`` on the routed partition, where no diffusion joins) was
added to the top's ratio on the same layer. With the diodes connected, one
input exceeds 200 by that sum. It is an estimate and was not measured on the
flat layout::

    net4669 u_part1/adc_data[28] Metal4: top 166.71 + partition 49.45 = 216.16

Its edge diode joins the net only on Metal5. The strict copy of the kit's
antenna deck found every partition edge of top_route_6 within 220, which
agrees with this estimate. With the diodes disconnected, 28 more partition
inputs would exceed 200 only by that sum. The router would not see or repair
these inputs.

The edge diodes
---------------

Once the top is built on the new abstract, the 372 diodes on nets that a
partition drives are not needed. No such net ends at another partition, so
the router sees the partition's driver and the top's whole wiring on them,
and its antenna repair adds diodes only where a rule breaks. The 1,100 diodes
on nets that end at partition inputs also cover the partition's own wiring,
which the router does not see. You can remove them only once each partition
input has its own protection, for example a diode inside the partition,
whose diffusion area the abstract then carries, and the strict antenna deck
passes the top's GDS with the diodes gone.

Not checked
-----------

* The top was not routed again on the new abstract, so the repair's
  diode count and the effect on timing are not known.
* The strict antenna deck was not run, and the 216.16 above is an estimate.
* A top database built on an abstract without antenna areas stops the top's
  own abstract stage, because ``clk_adc0`` drives ``u_part0/clk_adc``
  directly. On the copy with the areas, ``flow/antenna_lef.py`` gave all 930
  signal pins of the top's abstract their areas. The top's abstract stage
  itself was not run.
* The timing views of this run were not compared with those in the build
  folder, which predate the routed extraction of the views.
