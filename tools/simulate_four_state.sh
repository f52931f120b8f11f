#!/bin/bash
set -euo pipefail
top=$1
seed=$2
shift 2
exec poppy sim "$@" --top "$top" --seed "$seed"
