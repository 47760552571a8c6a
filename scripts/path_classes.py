#!/usr/bin/env python3
# ============================================================================
# path_classes.py : timing path classes of both levels
# ============================================================================

import re

ENGINE_CLASSES = ["ingress", "egress", "slice boundary", "ring", "scan", "reset", "register to register"]
SLICE_CLASSES = ["slice boundary", "register file", "scan", "reset", "register to register"]

SLICE_PIN = re.compile(r"^u_slice_[0-7]/")
SLICE_SCAN_PIN = re.compile(r"^u_slice_[0-7]/scan_")
SLICE_RESET_PIN = re.compile(r"^u_slice_[0-7]/core_rst_n$")
SCAN_ENDPOINT = re.compile(r"/(SI|SE)$")
SYNCHRONIZER = re.compile(r"_sync[./]")
# The engine makes its resets inside, in the two reset synchronizers, the
# core reset stretcher and the copy for each slice, so their outputs start
# reset paths. The ring's in_reset synchronizer carries a status, not a reset.
RESET_SOURCE = re.compile(r"(u_(core|ring)_reset_sync\.stage\d+|u_core_reset_stretch\.reset_n|\.local_reset_n)\$")
REGISTER_FILE_PIN = re.compile(r"u_macro/(raddr_in|ren_in|waddr_in|wdata_in|wen_in|wmask_in)(\[\d+\])?$")


def _port(name):
    return "/" not in name


def classify(level, start, end, start_clock="", end_clock=""):
    """Class of a path from its startpoint and endpoint names, as the timer prints them."""
    if _port(start) and start.startswith("scan_") or _port(end) and end.startswith("scan_") \
            or SCAN_ENDPOINT.search(end) or SLICE_SCAN_PIN.match(start) or SLICE_SCAN_PIN.match(end):
        return "scan"
    if _port(start) and start.endswith("rst_n") or RESET_SOURCE.search(start) or SLICE_RESET_PIN.match(end):
        return "reset"
    if level == "agg_slice":
        if _port(start) and start.startswith("req_") or _port(end) and end.startswith("rsp_"):
            return "slice boundary"
        if REGISTER_FILE_PIN.search(end):
            return "register file"
        return "register to register"
    if _port(start) and start.startswith("ring_") or _port(end) and end.startswith("ring_") \
            or "ring_clk" in (start_clock, end_clock) or SYNCHRONIZER.search(start) or SYNCHRONIZER.search(end):
        return "ring"
    if _port(start) and start.startswith("in_"):
        return "ingress"
    if _port(end) and (end.startswith("out_") or end == "in_ready"):
        return "egress"
    if SLICE_PIN.match(start) or SLICE_PIN.match(end):
        return "slice boundary"
    return "register to register"
