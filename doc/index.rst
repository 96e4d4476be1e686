Trochus-DDE
===========

Trochus-DDE is an inline block-deduplication engine for the write stream of
an all-flash array controller, built in ASAP7 for a core clock of 1.35 GHz.
It takes one 4 KB block every 128 cycles, finds duplicates by CRC-32C and a
byte compare against the DRAM write cache, and passes unique blocks through
to the flash translation layer.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   model
   verification
   testbench
