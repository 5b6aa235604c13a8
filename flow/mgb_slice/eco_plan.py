# PORT.DISCARDED in spare cells

NEW_REGISTER = "u_config.discarded"

# RELEASED SIGNALS
ROLES = {
    "discard_event_0_n": "inverse(reg('u_config.discard_event[0]'))",
    "discard_event_1_n": "inverse(reg('u_config.discard_event[1]'))",
    "discard_write": "reg('u_config.request') & reg('u_config.access_write') & equals('u_config.access_address', 12, 0xC04)",
    "write_data_1": "reg('u_config.access_wdata[1]')",
    "reset": "port('core_rst_n')",
    "request_n": "inverse(reg('u_config.request'))",
    "write": "reg('u_config.access_write')",
    "capture": "reg('u_config.capture')",
    "port_select": "equals('u_config.access_address', 12, 0xC04)",
    "scan_enable": "port('scan_en')",
}

# NEW CELLS
# The flop holds DISCARDED itself and has only an inverted output.
# next = reset_n & (event | discarded & !(PORT write & bit 1))
CLUSTERS = [
    {
        "name": "state",
        "near": ["u_config.discard_event[0]", "u_config.discard_event[1]", "u_config.discard"],
        "cells": [
            ("register", "sdfh", {"D": "next", "QN": "discarded_n", "SI": "scan_source", "SE": "scan_enable"}),
            ("event", "nand2", {"A": "discard_event_0_n", "B": "discard_event_1_n", "Y": "event"}),
            ("keep", "aoi22", {"A1": "discard_write", "A2": "write_data_1", "B1": "discarded_n", "B2": "high", "Y": "keep"}),
            ("next_n", "oai22", {"A1": "event", "A2": "keep", "B1": "reset", "B2": "low", "Y": "next_n"}),
            ("next", "inv", {"A": "next_n", "Y": "next"}),
        ],
    },
    # A PORT read returns DISCARDED in bit 1: the term is request & !write &
    # PORT & !capture & discarded, ORed in ahead of the read data's reset gate.
    {
        "name": "read",
        "near": ["u_config.cfg_rdata[1]", "u_config.request", "u_config.access_write"],
        "cells": [
            ("read_request", "nor2", {"A": "request_n", "B": "write", "Y": "read_request"}),
            ("read_port_n", "nand2", {"A": "read_request", "B": "port_select", "Y": "read_port_n"}),
            ("read_select", "nor2", {"A": "read_port_n", "B": "capture", "Y": "read_select"}),
            ("read_select_n", "inv", {"A": "read_select", "Y": "read_select_n"}),
            ("read_old_n", "inv", {"A": "read_old", "Y": "read_old_n"}),
            ("read_new", "oai22", {"A1": "read_select_n", "A2": "discarded_n", "B1": "read_old_n", "B2": "low", "Y": "read_new"}),
        ],
    },
]

SPLICE = {"register": "u_config.cfg_rdata[1]", "old": "read_old", "new": "read_new", "cell": "read_new", "depth": 4}

# The flop joins the nearest chain on its own clock leaf.
SCAN = {"limit": 300}

# DIRECTED STATES
# The PORT and DISCARDS addresses with reads and writes, so that the decode
# terms are seen on and off.
CONTEXTS = [
    {"u_config.access_address": 0xC04, "u_config.request": 1, "u_config.access_write": 0, "u_config.capture": 0},
    {"u_config.access_address": 0xC04, "u_config.request": 1, "u_config.access_write": 1},
    {"u_config.access_address": 0xC04, "u_config.request": 1},
    {"u_config.access_address": 0xC05, "u_config.request": 1},
    {"u_config.access_address": 0xC00, "u_config.request": 1, "u_config.access_write": 0},
]
