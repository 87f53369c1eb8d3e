Run 7: crossing holds in the flow
=================================

Three builds of the same RTL, from the working tree after commit 74cf893, each to the final stage,
to mend run 6's shift-mode hold and slew misses.

========  ==================================  ===================  ============================
Build     Change                              Route                Sign-off slack, electrical
========  ==================================  ===================  ============================
iter      crossing holds kept in the flow,    1 overflow on M2     not run
          slew repair after each hold repair
iter3     slew repair after each hold repair  1 overflow on M2     not run
iter2     crossing holds kept in the flow     0 overflow,          slack 96 of 96, electrical
                                              0 markers            25 of 25
========  ==================================  ===================  ============================

The slew repair after hold buffered enough nets to overflow M2 beside the
bucket channels, and was dropped. Keeping the crossing holds in the flow
alone cleared both misses, since the padding on the crossing paths also
took the weak hold cells off the long nets. iter2 read::

    figures: period_ns=1.176 setup_slack_ns=0.061692 hold_slack_ns=0.004136

Its change is commit fe9a9ae. Global routing over the bucket macros stays
close to capacity, which run 8's record repeats as an open risk.
