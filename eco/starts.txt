# Signed-off 1.0 starts: sha256 of the final DEF of sf_top and of sf_slice,
# and the release run that signed both off
# top_def_sha256                                                    slice_def_sha256                                                  run
9bb84b5f4bc98c4b4860f6a70903ef76c85f13bad7f0047108bc70eb9c455616  c09e59d12a6f1e80be5fff78a1715ad4b78d9c8366b00e02cfeb903438b611a9  r17
9b378a4d811346be732b3c7059e30ff682656c93bfe5d0684267d1b2daebaba7  c09e59d12a6f1e80be5fff78a1715ad4b78d9c8366b00e02cfeb903438b611a9  r19
59794590fa3c61872f882ef5149aaa59a2df4608a331405937e3d44fa21ac5e0  c09e59d12a6f1e80be5fff78a1715ad4b78d9c8366b00e02cfeb903438b611a9  r21
