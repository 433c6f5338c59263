# Spare stage helpers

import os
import sys


def fail(message):
    print(f"eco: FAIL {message}", flush=True)
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value
