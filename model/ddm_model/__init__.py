"""Bit-exact reference model of ddm, the delay-Doppler map correlator.

Modules: stimulus (the generator shared with the bench), datapath (NCO, wipe-off,
correlator, FFT and power, accumulation), fft (the FFT and power arithmetic, bit-exact
with the RTL), config (register map and bundle), timing (the windows the model uses
for crossings and drains), signal (levels known within windows), model (scenario to
expected frames, events and register answers), casefile (the files a bench run reads).
"""
