// made by: python3 tests/gen_reset_cases.py
// run capture_reset: stream words, each channel in its own order
000000000000000c
03e810140a0a405a
0fa03ef40a0a405a
07d01fb40a0a405a
444c11a40a0a405a
500440840a0a405a
483421440a0a405a
84b013340a0a405a
906842140a0a405a
889822d40a0a405a
c51414c40a0a405a
d0cc43a40a0a405a
c8fc24640a0a405a
