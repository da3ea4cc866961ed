Raja-DAS
========

Raja-DAS is the detector data concentrator of the CT gantry acquisition
chip, built in ASAP7 at 1.41 GHz from four correction partitions (COR), a
packer (PKR) and the top level, in two steppings.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   protocol_models
   verification
   integration
