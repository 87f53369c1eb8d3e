# Trial of the 1 GHz grade with the 850 MHz part's place-and-route constraints

set sdc_file constraints/flow.sdc
