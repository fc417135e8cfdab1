senlis-rxp
==========

.. toctree::
   :maxdepth: 1

   plan
   interface
   integration
   design_review
   release_1_0
   models
   verification
