Early sign-off of the SDC files
===============================

``signoff run --early`` held the four SDC files to the limits on each level's
placed database, in both modes, with ideal clocks. The partition's
configuration then had no ``[[timing.port]]`` entries, so its sdc check
failed on every port's budget, driver and load::

    FAIL  sdc          13 of 21 items passed, 16 s
        fail input_delay/func: adc_data[0], adc_data[10], adc_data[11] and 62 more: no [[timing.port]] gives input_ns (the SDC has [0, 5.5] ns as written at slow_1p08V_125C)
        fail driver/func: adc_data[0], adc_data[10], adc_data[11] and 272 more: driven by sg13g2_buf_2, and no [[timing.port]] gives its driver

With a configuration that states the budgets of *Revati-TVR constraints and
floorplan* every check that an early run makes passed at both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - sdc
     - constrained
     - exceptions
     - Timed endpoints
     - Exceptions
   * - partition
     - 21 of 21
     - 19 of 19
     - 3 of 3
     - 12,688
     - 8
   * - top
     - 25 of 25
     - 19 of 19
     - 3 of 3
     - 33,899
     - 10

The entries used were, at the partition, ``adc_data*`` and ``scan_*[1]`` at
[0.0, 5.5] ns and every other port at [0.0, 5.0] ns in ``func``, and at the
top ``reg_ack``, ``reg_rdata*`` and ``irq`` at [0.0, 4.2] ns and ``scan_*`` at
[0.0, 4.1] ns in ``func``. Every port in ``shift`` took [0.0, 10.0] ns, and
every port in both modes ``sg13g2_buf_2`` and 20 fF. The early run does not
judge slack, clock latencies or what a budget counts from, so those wait for
a routed database.
