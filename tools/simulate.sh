#!/usr/bin/env bash
# the four-state simulator, for scripts outside tools/: compiles and runs at once
exec poppy sim "$@"
