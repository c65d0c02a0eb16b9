BISHA-KSG
=========

BISHA-KSG is the kill-switch and cancel-on-disconnect engine of a broker pre-trade risk gateway, one flat ASAP7 block at 1.03125 GHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   verdict
   sweep
   ring_and_test
   models
   floorplan
   integration
   verification
   design_review
