# post-route repair (make repair)
# slack that the repair leaves above zero, in ps, against the small differences between the flow's
# timing and sign-off's
export REPAIR_SETUP_MARGIN = 10
# hold is repaired to 3 ps: on R13's routed database a margin of 10 ps took 699 endpoints, and the
# buffers' new nets left its detailed route with thousands of violations; R15's route missed hold
# at sign-off by 4.8 ps on 4 endpoints
export REPAIR_HOLD_MARGIN = 3

# buffers that setup and hold repair may each add, in percent of the cells, and the nets that may
# lose their wires. the detailed route routes those nets and keeps every other wire. a larger change
# belongs in the stages before the route. on R13's routed database the repair met setup with 96
# resized cells and 3 buffers, but its 699 hold endpoints took the 0.2% of buffers first allowed,
# and with 0.5% the changed cells touched 1,736 nets.
export REPAIR_BUFFER_PERCENT = 0.5
export REPAIR_MAX_NETS = 2000

# a signal net of more loads than this gets a second driver for half of them
export REPAIR_SPLIT_LOADS = 96
