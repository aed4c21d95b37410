Match resolve 11: routed repair on the first route
==================================================

The routed repair stage was run on the detailed route of match resolve 10,
with the balance of port registers that the group's repair had gained
(commit 9f6d6aa). It crashed while it looked for the port registers::

    Signal 11 received
     2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin

The step read the pins of the worst path from and to every port. At the top,
some of those paths run between the asynchronous clocks (``No common period
was found between clocks clk and pclk``), and reading their pins crashed the
timer. The group has one clock, so its runs did not show it.

The stage now finds port registers by walking each port's net through
buffers and inverters in the database, and takes only their clock arrivals
from the timer. On the group of table group 10 that finds 509 of the 510 port
registers that sign-off counts and moves the same five registers. The stage
was started again and was still running at landing, so this run has no
figures of its own yet.
