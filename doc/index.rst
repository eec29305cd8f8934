Upstream burst decoder
======================

The decoder is the forward-error-correction stage of the chip's upstream
receiver. It serves 48 channels, decodes the Reed-Solomon codewords of every
burst in four identical lanes, and retries a codeword that fails with more and
more of its least reliable bytes erased. It runs at 102.4 MHz on IHP SG13G2
with about 92,000 cells and eight SRAMs.

The specification and the interface are the contract between the RTL, the
reference model and the testbenches. The floorplan derives the sizes and
margins of both levels, and the integration notes say what the chip needs.

.. toctree::
   :maxdepth: 1

   specification
   interface
   constraints
   floorplan
   rates
   integration
   release
   eco
   design_review
