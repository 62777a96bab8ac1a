import sys


def info(message):
    print(f"[INFO ECO] {message}", flush=True)


def fail(message):
    print(f"[ERROR ECO] {message}", flush=True)
    sys.exit(1)
