#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TOP = "busy_proof_env"
LEMMA_MODULE = "busy_proof_lemmas"


def lemma_counts(path):
    text = open(path).read()
    lemmas = re.search(r"localparam int LEMMAS = (\d+);", text)
    prop = re.search(r"localparam int PROPERTY = (\d+);", text)
    if not lemmas or not prop:
        sys.exit(f"FAIL {path}: no LEMMAS or PROPERTY count")
    return int(lemmas.group(1)), int(prop.group(1))


def write_job(folder, sources, check, assume, assume_past, mode, depth, engine):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "bind.sv"), "w") as bind:
        bind.write(f"bind {TOP} {LEMMA_MODULE} #(.CHECK(64'h{check:x}), .ASSUME(64'h{assume:x}), "
                   f".ASSUME_PAST(64'h{assume_past:x})) u_lemmas (.clk(clk), .reset(reset));\n")
    names = " ".join(os.path.basename(source) for source in sources)
    with open(os.path.join(folder, "job.sby"), "w") as job:
        job.write(f"[options]\nmode {mode}\ndepth {depth}\nmulticlock on\n\n")
        job.write(f"[engines]\n{engine}\n\n")
        # the design's own assertions go, so that each job proves only its lemma
        job.write(f"[script]\nread_slang --top {TOP} {names} bind.sv\nprep -top {TOP}\n"
                  f"chformal -remove t:$check a:src=*{LEMMA_MODULE}* %d\nmemory_map\nopt_clean\n\n")
        job.write("[files]\n" + "".join(os.path.abspath(source) + "\n" for source in sources) + "bind.sv\n")


def run_job(folder, timeout):
    log_path = os.path.join(folder, "sby.log")
    try:
        with open(log_path, "w") as log:
            subprocess.run(["sby", "-f", "job.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                           timeout=timeout, check=False)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", ""
    text = open(log_path).read()
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    engine_fail = re.search(r"engine_0 \([^)]*\) returned FAIL", text)
    status = done[-1] if done else "NO-STATUS"
    if status != "FAIL" and engine_fail:
        status = "FAIL"
    elapsed = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
    return status, (elapsed.group(1) + " s") if elapsed else ""


def main():
    parser = argparse.ArgumentParser(description="Induction proof of the busy lemmas, one lemma a job")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lemmas", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect-failure", action="store_true",
                        help="search the property alone for a counterexample from reset, which must be found")
    parser.add_argument("--depth", type=int, default=100)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    count, prop = lemma_counts(args.lemmas)
    full = (1 << count) - 1
    sources = args.sources + [args.lemmas]

    if args.expect_failure:
        folder = os.path.join(args.out, "property")
        write_job(folder, sources, 1 << prop, 0, 0, "bmc", args.depth, "abc bmc3")
        status, elapsed = run_job(folder, args.timeout)
        print(f"property {prop} from reset: {status} {elapsed}")
        if status != "FAIL":
            print("FAIL no counterexample was found")
            return 1
        print("PASS the property fails, as it must")
        return 0

    jobs = []
    for index in range(count):
        check = 1 << index
        assume = check - 1
        assume_past = full & ~((check << 1) - 1)
        folder = os.path.join(args.out, f"lemma{index:02d}")
        write_job(folder, sources, check, assume, assume_past, "prove", 1, "smtbmc yices")
        jobs.append((index, folder))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: (job[0], *run_job(job[1], args.timeout)), jobs))

    failures = 0
    for index, status, elapsed in results:
        print(f"lemma {index:2d}: {status} {elapsed}")
        if status != "PASS":
            failures += 1
    if failures:
        print(f"FAIL {failures} of {count} lemmas not proved")
        return 1
    print(f"PASS all {count} lemmas proved, the property ({prop}) among them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
