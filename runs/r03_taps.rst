r03: correlator taps against the partition's size
=================================================

Once every tap reported its magnitude in the measurement record (the tap profile), the partition was synthesized at each accepted ``TAPS``. The per-slot profile copies that the reporter keeps, because records of several passes can wait for report credit, are included.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells before the tap profile
     - cells with the tap profile
     - registers with the tap profile
   * - 3
     - 32,428
     - 34,071
     - 6,251
   * - 5
     - 32,698
     - 39,080
     - 7,057
   * - 7
     - 32,810
     - 44,207
     - 7,862

``TAPS`` was set to 3, the count nearest the 18,000 estimate. The partition stays at about 1.9 times the estimate, within the specification's ceiling of 36,000 cells, and the floorplan is sized from the synthesized area rather than from the estimate. Throughput does not depend on ``TAPS``: the pass timing at the partition pins is the same for every value, and the partition-level tests against the model passed at 3, 5 and 7.
