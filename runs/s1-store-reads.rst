===========================
Store reads at 16 bytes
===========================

Top mutant 8 removes the fifth chunk from one bank's read enable in one
partition and survives every bench, because at 16 bytes a span's bytes end
in its first three chunks. Run s1 asked whether synthesis then drops the
logic of the unused chunks. It read the synthesized partition of record
(run r48) and synthesized scratch copies of the partition at commit
``51beea4``: as is (byte for byte the netlist of record), with the
mutant, and reading only the chunks that the span needs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Partition
     - enable logic, cells (um\ :sup:`2`)
     - of which only for enables
     - whole partition, cells (um\ :sup:`2`)
   * - as is
     - 102 (8.00)
     - 33 (2.92)
     - 17,320 (18,453.5)
   * - mutant 8
     - 75 (5.80)
     - 18 (1.53)
     - 17,430 (18,459.0)
   * - only needed chunks read
     - 94 (7.68)
     - 26 (2.49)
     - 17,352 (18,458.0)

The whole partition moves by more than the change, because synthesis maps
the whole design anew, so only the enable logic gives a firm figure. All
1,024 data registers of the eight banks stay, and each bank's data reaches
the compare, since the first bank moves with the address and every bank is
the first, second or third chunk of some read.

What remains is power. Every span read enables four or five banks and
uses two or three of them, so two bank reads and 256 register loads a span
read are spent on bytes that nothing uses. The sign-off's power does not
show it, because the memory's Liberty model charges each clock edge whether
or not the bank is enabled. On a memory whose accesses cost energy the two
reads would be 40 to 50% of the store's read energy. At 32 bytes no read is
spent this way.

Not done: no power analysis with an access-based memory model, no bench or
equivalence run on the variants, and no count of span reads in the
workload.
