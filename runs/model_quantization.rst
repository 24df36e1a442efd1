Model quantization study
========================

The LDPC datapath keeps the posterior in eight bits without saturation. To
make that safe, channel values are saturated to +-15 and check-message
magnitudes to 9, so a posterior never exceeds 15 + 12 x 9 = 123. This run
measures what those limits cost in decoding, against floating-point
decoders and against the first plan, which had +-31 channel values,
five-bit message magnitudes and a posterior that saturates at +-127.

Setup
-----

Every decoder runs eight layered iterations over the 1944-bit codes
(z = 81) in the committed column order of ``model/ldpc_schedule.json``.
Random information bits are encoded, sent as BPSK over AWGN, and turned
into natural LLRs. The quantized decoders get port LLRs
round(scale x LLR) clipped to eight bits, with llr_shift 0 and the
ingress saturation to +-31. All decoders see the same noise in each frame.
Error rates count information bits only.

.. list-table::
   :header-rows: 1

   * - decoder
     - channel value
     - message magnitude
     - posterior
     - scale, rate 1/2 and 5/6
   * - bit-exact (the specification)
     - +-15
     - 9
     - exact, asserted within +-127
     - 1.5, 1.5
   * - first plan
     - +-31
     - 31
     - Q and P clipped to +-127
     - 3.0, 2.0
   * - 15/31 clipped
     - +-15
     - 31
     - Q and P clipped to +-127
     - 2.5, 1.5
   * - float min-sum
     - unlimited
     - unlimited, offset 1/3
     - unlimited
     - none
   * - float BP
     - unlimited
     - sum-product
     - unlimited
     - none

The scale of each quantized decoder is the best of 1.5, 2.0, 2.5 and 3.0
from a sweep near the threshold. The float min-sum offset of 1/3 was the
best of 1/3, 1/2, 2/3 and 1 at rate 1/2 and 1.5 dB. The third quantized
decoder keeps the channel limit of the bit-exact one and lifts its message
limit, so it tells the two limits apart.

Commands, from ``model/`` on two threads::

    python3 quantization.py                  # 4,000 frames a point, 424 s
    python3 quantization.py --sweep --frames 2000 \
        --points 1/2:2.0,1/2:3.0,5/6:3.5,5/6:5.0   # 125 s

Results
-------

Frame error rate and bit error rate at each Eb/N0 (dB), 4,000 frames a
point, so the smallest non-zero frame error rate is 2.5e-4.

Rate 1/2:

=====  ==============  ==============  ==============  ==============  ==============
Eb/N0  bit-exact       first plan      15/31 clipped   float min-sum   float BP
=====  ==============  ==============  ==============  ==============  ==============
1.50   6.3e-1  8.3e-3  2.9e-1  5.0e-3  2.9e-1  4.3e-3  2.7e-1  4.4e-3  1.5e-1  1.6e-3
1.75   2.3e-1  1.3e-3  7.2e-2  6.2e-4  7.1e-2  5.3e-4  6.2e-2  5.1e-4  3.0e-2  1.8e-4
2.00   5.1e-2  1.5e-4  1.1e-2  5.3e-5  1.1e-2  4.4e-5  1.0e-2  5.0e-5  3.5e-3  2.2e-5
2.25   8.8e-3  1.9e-5  1.5e-3  4.4e-6  1.3e-3  2.3e-6  1.3e-3  2.8e-6  1.3e-3  1.3e-6
2.50   1.5e-3  3.3e-6  2.5e-4  1.0e-6  2.5e-4  1.0e-6  2.5e-4  1.0e-6  2.5e-4  1.3e-6
3.00   0       0       0       0       0       0       0       0       0       0
3.50   2.5e-4  2.6e-7  0       0       0       0       0       0       0       0
=====  ==============  ==============  ==============  ==============  ==============

Rate 5/6:

=====  ==============  ==============  ==============  ==============  ==============
Eb/N0  bit-exact       first plan      15/31 clipped   float min-sum   float BP
=====  ==============  ==============  ==============  ==============  ==============
3.25   2.3e-1  3.1e-3  2.0e-1  2.8e-3  2.3e-1  3.1e-3  2.1e-1  3.1e-3  1.4e-1  1.9e-3
3.50   4.6e-2  4.4e-4  4.1e-2  4.1e-4  4.7e-2  4.5e-4  5.0e-2  5.4e-4  2.7e-2  2.8e-4
3.75   5.7e-3  4.6e-5  6.3e-3  5.2e-5  5.3e-3  4.7e-5  6.3e-3  7.0e-5  5.3e-3  5.0e-5
4.00   2.5e-4  3.1e-6  2.5e-4  4.2e-6  2.5e-4  2.8e-6  7.5e-4  8.2e-6  5.0e-4  5.1e-6
4.50   0       0       0       0       0       0       0       0       0       0
5.00   0       0       0       0       0       0       0       0       0       0
5.50   0       0       0       0       0       0       0       0       0       0
=====  ==============  ==============  ==============  ==============  ==============

The first plan ends its decodes with 8% of its posteriors at the rail at
rate 1/2 and 1.5 dB, rising to 15% at 3.5 dB and to 40% at rate 5/6 and
5.5 dB.

Frame error rate against the scale, 2,000 frames a point:

====  =====  =====  =========  ==========  =============
rate  Eb/N0  scale  bit-exact  first plan  15/31 clipped
====  =====  =====  =========  ==========  =============
1/2   2.00   1.5    5.2e-2     3.7e-2      3.7e-2
1/2   2.00   2.0    6.2e-2     1.1e-2      1.1e-2
1/2   2.00   2.5    1.7e-1     8.5e-3      8.5e-3
1/2   2.00   3.0    3.6e-1     7.5e-3      1.0e-2
1/2   3.00   1.5    2.0e-3     0           0
1/2   3.00   2.0    7.0e-3     0           0
1/2   3.00   2.5    4.0e-2     0           0
1/2   3.00   3.0    1.2e-1     0           0
5/6   3.50   1.5    4.2e-2     4.3e-2      4.3e-2
5/6   3.50   2.0    4.6e-2     3.9e-2      4.5e-2
5/6   3.50   2.5    7.4e-2     4.7e-2      6.3e-2
5/6   3.50   3.0    1.3e-1     4.8e-2      9.7e-2
5/6   5.00   1.5    0          0           0
5/6   5.00   2.0    5.0e-4     0           0
5/6   5.00   2.5    1.0e-3     0           0
5/6   5.00   3.0    2.0e-3     0           0
====  =====  =====  =========  ==========  =============

Conclusion
----------

At rate 5/6 the bit-exact decoder is within the statistics of the first
plan and of the float min-sum decoder at every point.

At rate 1/2 the bit-exact decoder is about 0.2 dB worse at a frame error
rate of 1e-2 (2.23 dB against 2.01 dB for the first plan, read off the
table by log-linear interpolation), and it has an error floor that the
other decoders do not show. The floor rises with the scale, from 2e-3 at
3.0 dB with scale 1.5 to 1.2e-1 with scale 3.0, and one frame in 4,000
still fails at 3.5 dB. The 15/31 clipped decoder, which keeps the +-15
channel limit but allows messages up to 31, has neither the loss nor the
floor, so the message limit of 9 causes both.

The saturating posterior of the first plan, the case of the second design
review, cost nothing measurable here. Although up to 40% of its
posteriors end at the rail, it follows the float min-sum decoder closely at
every point and shows no floor down to 2.5e-4. The reversal of a correct bit by
a saturated posterior can happen, but it is rarer than these runs resolve.

The limits of the specification are therefore safe for the posterior but
not free. A posterior clipped to +-127 with messages up to 31, at either
channel limit, decodes as well as floating-point min-sum in this study.
The llr_shift setting should keep the scale near 1.5 for rate 1/2 with the
present limits, because a larger scale raises the floor.

Not covered
-----------

The run covers only z = 81 and rates 1/2 and 5/6, and frame error rates
below 2.5e-4 are not resolved. No longer run was made to find the floor of
the clipped decoders. The scales were chosen from the sweep on the same
seeds as the main points, so they fit these frames slightly.
