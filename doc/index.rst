====================
Lenham-DBP documents
====================

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   test
   integration
   release
