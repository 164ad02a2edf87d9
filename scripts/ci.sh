#!/usr/bin/env bash
# ==============================================================================
# ci.sh : run the landing checks and count them
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/steps.sh

step function  make function
step start     make start-state
step stash     make stash-depth
step place     make place
step early     make early
step floorplan make check-floorplan

summary ci
