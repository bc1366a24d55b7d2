RTL freeze
==========

The RTL is frozen at commit ``0547a47``. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The last RTL changes before the freeze came from the runs recorded here: the
partition's reset registered in the relay stage (trial placement), the
assertions held until the first reset (random-start reset runs), and the
reset bypass drawn as cells (the first full sign-off of the top, where the
crossings check found the raw reset pin on the reset net).

=========================================== ===============================
item                                        value
=========================================== ===============================
``COMPACT_WIDTH``                           8
partition, synthesized                      21,693 cells, 5,417 flops
partition, routed (no fill or taps)         27,104 cells
top's own cells, synthesized                14,284, 3,324 flops
top's own cells, routed (no fill or taps)   24,668
partition core                              101.088 x 183.600 um (18,560 um2)
partition utilization, routed               53.2%
channels between partitions                 11.664 um
channel above the partition row             11.880 um
the L's bounding box                        439.344 x 267.570 um (117,556 um2)
notch, at the northeast                     326.592 x 72.090 um, from
                                            (112.752, 195.480) to
                                            (439.344, 267.570), 20.0% of
                                            the box
die area of the L                           94,011 um2
partitions                                  x = 0, 112.752, 225.504 and
                                            338.256 um, y = 0, R0
upper arm                                   112.752 x 72.090 um at the
                                            northwest
=========================================== ===============================

The outline follows from the partition's utilization target of 54%: the
partition is sized from its synthesized area plus the estimates for the clock
tree, repair, taps and hold buffers, with its height set by two 84 um SRAMs
stacked, and the L from four partitions, the channels and an arm of a fifth
of the box. The routed partition came to 53.2%, inside one point of the
target. These figures come from the layouts built at the frozen commit
(runs ``signoff-part-2`` and ``signoff-top-2``).
