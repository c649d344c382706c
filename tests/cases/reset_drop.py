#!/usr/bin/env python3
"""Copy of the window manager with the reset of m_axis_tvalid removed."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_drop.py WINDOW_MANAGER OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()

    # Drop the first clear of m_axis_tvalid, which sits in the reset branch
    text, count = re.subn(r"^\s*m_axis_tvalid\s*<=\s*1'b0;\n", "", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("reset_drop: no reset of m_axis_tvalid found")
    print(f"reset_drop: removed the reset of m_axis_tvalid in a copy of {sys.argv[1]}")

    with open(sys.argv[2], "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
