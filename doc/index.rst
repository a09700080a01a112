Jinsha-BCH
==========

Jinsha-BCH is a BCH decoder for one NAND channel, correcting up to 24 bit errors in each 1 KB sector, in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
