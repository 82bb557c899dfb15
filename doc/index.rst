Tag-matching engine
===================

.. toctree::
   :maxdepth: 2

   specification
   interface
   models
   integration
   design_review
