# The flow reads a copy of this file from its results folder, so the
# project's constraints are sourced by their own path to find their parts.
source $::env(FLOW_CONSTRAINTS)
