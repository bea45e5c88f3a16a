// made by: python3 tests/gen_reset_cases.py
// run bist_answer_reset: stream words, each channel in its own order
0000000000000000
