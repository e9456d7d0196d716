Lookup engine
=============

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   verification
   models
   testbench
   design_review
   targets
