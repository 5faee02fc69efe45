#!/bin/bash
# OpenROAD for top_ir.py (its --openroad) with the drop analysis's branch currents written out.
# The last argument is the script to run; every other goes to OpenROAD unchanged.
BRANCH_CURRENTS_SCRIPT=${!#} exec ${OPENROAD:-openroad} "${@:1:$#-1}" "$(dirname "$0")/branch_currents.tcl"
