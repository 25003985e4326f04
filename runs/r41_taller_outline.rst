r41: wider read and write channels
===================================

After r37 the overflow sat in the channels and at their mouths into the
spine. r41 asks how much of it wider channels would cure: the netlist and the
flow of r40, with the die 120 um taller (2830 x 2186 um) and the rows moved so
that channel B grows from 68 to 95 um, C from 128 to 176 um and D from 73 to
108 um. The keep-out stays a quarter of the width by a fifth of the height,
and the pins keep their order along the edges. The run used a copy of the
flow's hooks outside the repository.

=====================  ===========  ===========
figure                 r40          r41
=====================  ===========  ===========
die                    2830 x 2066  2830 x 2186
channels B, C, D       68, 128, 73  95, 176, 108
overflow (tracks)      40,860       33,357
die above 100%         13.6%        12%
=====================  ===========  ===========

::

    [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 277% near (1904.4, 952.2) um.

Another 120 um of channel took only 18% off the overflow. The channels fill
with cells as they grow, at the density that placement allows them, so
their free tracks grow less than their height. Wider channels alone do not
make the design route.

Not checked: the wider outline's pins, grid and taps against the floorplan
check, and detailed routing.
