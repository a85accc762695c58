#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gold_jump.py
# Prints the Gold sequence 1600-step jump table for gold_seq
# -----------------------------------------------------------------------------
import sys

NC = 1600
TAPS_X1 = (0, 3)
TAPS_X2 = (0, 1, 2, 3)


def jump(taps, state_masks):
    # Each state bit is a mask of the seed bits it depends on
    state = list(state_masks)
    for _ in range(NC):
        feedback = 0
        for tap in taps:
            feedback ^= state[tap]
        state = state[1:] + [feedback]
    return state


def main():
    x1 = jump(TAPS_X1, [1] + [0] * 30)
    x2 = jump(TAPS_X2, [1 << bit for bit in range(31)])
    x1_bits = sum(1 << bit for bit, mask in enumerate(x1) if mask)
    print(f"  localparam logic [30:0] X1_START = 31'h{x1_bits:08x};")
    print()
    print("  localparam logic [30:0] X2_JUMP [31] = '{")
    for bit, mask in enumerate(x2):
        separator = "," if bit < 30 else ""
        print(f"    31'h{mask:08x}{separator}")
    print("  };")
    return 0


if __name__ == "__main__":
    sys.exit(main())
