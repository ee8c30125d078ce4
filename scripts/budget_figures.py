#!/usr/bin/env python3
"""Figures of the first-release budget from the BUDGET lines of probe-budget's runs.

The answer is counted in link cycles from the host's emission of a first request, one that
follows an ERDY, to the cycle in which the host samples the HPSTART of the next data packet's
header. The way of an ACK is counted from the host's emission of an ACK without Retry to the
next step of the release pointer at the writer. A file without such lines fails.
"""

import sys


def figures(path):
    events = [line.split() for line in open(path) if line.startswith("BUDGET ")]
    answers, acks = [], []
    after_erdy = False
    for k, words in enumerate(events):
        kind = words[1]
        if kind == "header" and words[7] == "4" and words[9] == "3":
            after_erdy = True
        if kind == "emit" and words[7] == "1" and words[13] == "0":
            cycle = int(words[3])
            if after_erdy:
                for later in events[k + 1:]:
                    if later[1] == "header" and later[7] == "8":
                        answers.append(int(later[5]) - cycle)
                        break
                after_erdy = False
            for later in events[k + 1:]:
                if later[1] == "release":
                    acks.append(int(later[3]) - cycle)
                    break
                if later[1] == "emit":
                    break
    return answers, acks


def main():
    failed = False
    all_answers, all_acks = [], []
    for path in sys.argv[1:]:
        answers, acks = figures(path)
        if not answers or not acks:
            print(f"FAIL  {path}: no first request or no ACK followed by a release")
            failed = True
            continue
        print(f"{path}: answer {min(answers)} to {max(answers)} cycles ({len(answers)}), "
              f"ACK to release {min(acks)} to {max(acks)} cycles ({len(acks)})")
        all_answers += answers
        all_acks += acks
    if failed or not all_answers:
        sys.exit(1)
    print(f"answer {min(all_answers)} to {max(all_answers)} link cycles, "
          f"ACK to release {min(all_acks)} to {max(all_acks)} link cycles")


if __name__ == "__main__":
    main()
