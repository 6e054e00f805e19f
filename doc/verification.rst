Rutland-JDC verification plan
=============================

The block is verified by one self-checking top-level testbench,
``tb/rutland_jdc_tb.sv``, written from the interface specification. It drives
the bin stream, the AXI4-Lite port, both resets and the sample bus, and
compares every output word and every register read with the values that the
reference model in ``model/`` computed for the same stimulus. The model writes
that stimulus and its expected results into ``tests/cases/``, one file for
each run, and the files are committed together with their generator.

Case files
----------

A case file is plain text, one command a line, with fields separated by
spaces. Numbers are hexadecimal without a prefix, except cycle counts, which
are decimal. A line starting with ``#`` is a comment. The testbench carries
out the commands in order, and each command ends before the next one starts,
except that output words are checked as they appear.

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``bin DATA LAST EXPECT OUTLAST``
     - Offer one bin: ``DATA`` is the 160-bit input word (40 digits) and
       ``LAST`` the value of ``s_bin_tlast`` (0 or 1). The command ends when
       the bin is accepted. ``EXPECT`` is the 64-bit output word (16 digits)
       and ``OUTLAST`` the expected ``m_out_tlast``, or ``-`` for both when the
       bin is dropped. Consecutive ``bin`` lines are offered in consecutive
       cycles.
   * - ``idle N``
     - Hold ``s_bin_tvalid`` low for N ``clk`` cycles.
   * - ``drain``
     - Wait until every expected output word has been seen.
   * - ``wr ADDR DATA``
     - AXI4-Lite write of all four bytes, waiting for the response.
   * - ``rd ADDR DATA MASK``
     - AXI4-Lite read. The read data ANDed with ``MASK`` must equal ``DATA``.
   * - ``poll ADDR DATA MASK N``
     - Read ``ADDR`` until the masked data equals ``DATA``. Fails after N
       ``clk`` cycles.
   * - ``reset WHICH N``
     - Assert ``rst_n`` (``core``), ``axil_rst_n`` (``axil``) or both
       (``both``) for N cycles of the reset's own clock (``axil_clk`` for
       ``both``), then release it. Bins already accepted may be lost by a core
       reset: their expected words are discarded, and any that still appear
       must match.
   * - ``end``
     - Drain and finish the run.

``rd`` and ``poll`` compare register contents, so the model computes ``DATA``
for them, including the words read back through the indirect access.
