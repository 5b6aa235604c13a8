# DRAIN.WAITING in spare cells

NEW_REGISTER = None

# RELEASED SIGNALS
# The read qualifier is the register read in EXECUTE: state 2 and no write.
ROLES = {
    "marker_request_n": "inverse(reg('u_reg_engine.marker_request'))",
    "select_drain_n": "inverse(reg('u_reg_engine.select_drain'))",
    "read_qualifier_n": "inverse(equals('u_reg_engine.state', 3, 2) & inverse(reg('u_reg_engine.command_write')))",
}

# NEW CELLS
# The marker request is tapped beside its flop, so that the ingress loads keep
# their timing, and joins bit 8 of the read word beside select_drain.
CLUSTERS = [
    {
        "name": "tap",
        "near": ["u_reg_engine.marker_request"],
        "cells": [
            ("tap", "buf", {"A": "marker_request_n", "Y": "waiting_n"}),
        ],
    },
    {
        "name": "read",
        "near": ["u_reg_engine.select_drain"],
        "cells": [
            ("waiting_selected", "nor2", {"A": "select_drain_n", "B": "waiting_n", "Y": "waiting_selected"}),
            ("waiting_selected_n", "inv", {"A": "waiting_selected", "Y": "waiting_selected_n"}),
            ("read_old_n", "inv", {"A": "read_old", "Y": "read_old_n"}),
            ("read_new", "oai22", {"A1": "waiting_selected_n", "A2": "read_qualifier_n", "B1": "read_old_n", "B2": "low", "Y": "read_new"}),
        ],
    },
]

SPLICE = {"register": "u_reg_engine.done_rdata[8]", "old": "read_old", "new": "read_new", "cell": "read_new", "depth": 9}

SCAN = None

# DIRECTED STATES
# DRAIN reads in EXECUTE with no table or slice access pending, and writes.
CONTEXTS = [
    {"u_reg_engine.state": 2, "u_reg_engine.command_write": 0, "u_reg_engine.select_drain": 1,
     "u_reg_engine.marker_request": 1, "u_reg_engine.select_slice": 0, "u_reg_engine.select_ram": 0},
    {"u_reg_engine.state": 2, "u_reg_engine.command_write": 0, "u_reg_engine.select_drain": 1,
     "u_reg_engine.select_slice": 0, "u_reg_engine.select_ram": 0},
    {"u_reg_engine.state": 2, "u_reg_engine.command_write": 1, "u_reg_engine.select_drain": 1},
    {"u_reg_engine.state": 2, "u_reg_engine.select_slice": 0, "u_reg_engine.select_ram": 0},
]
