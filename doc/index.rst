Francolin-XSP
=============

Francolin-XSP is the AM/PM cross-spectrum processor of a phase noise analyzer
ASIC, in ASAP7 at 1.0 GHz. It converts the baseband samples of two receivers
to amplitude and phase, transforms them in four identical slices and averages
four cross-spectra, which you read over a register port.

.. toctree::
   :maxdepth: 2

   plan
   interface
   datapath
   integration
   pin_order
   pin_order_duo
   design_review
