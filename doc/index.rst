Castlegar-PRSE
==============

.. toctree::
   :maxdepth: 1

   spec
   interface
   datapath
   solver
   control
   power
   integration
   design_review
