# Sums of release 1.0's layout (commit 0b5121f), written by sha256sum in its build folder after make gds abstract-stripe at 8 threads
ec009f17acc22d8e0d87d901fecc8a558ad10aa9fc76b9e1af53dead941fad33  d2d_stripe/synth/d2d_stripe.v
e191a1007e0b28dd8fc7d112b707e9a8438e6e063a7a01b1c53b46539f5fa976  d2d_stripe/final/d2d_stripe.v
3eab4cb6144fe7a33a1c87fbf856691bfea5afe98f15e72eb83588270bec2920  d2d_stripe/final/d2d_stripe.def
7d83a69b34863abece7a50c720c2cb301a7ce2c69bfd51c345fee98bca552f4a  d2d_rx/synth/d2d_rx.v
d35e95be0e40ecca8872a66f64021362d0b1cf585fda4cc53b7645eecfb08e3f  d2d_rx/final/d2d_rx.v
40e94d5843a8617f4dcd9cba2a5059ddf4f2dfcc9610c6ccd748211963e4a725  d2d_rx/final/d2d_rx.def
d173a86c46051b67002b3a509715e2813cbe2ddffc426e2596acd51b4ec73562  d2d_stripe/views/d2d_stripe_slow.lib
b25fd0bebd3e7b5f0a5be9000ba35f5364cd61d0200dac573c2935858599e84a  d2d_stripe/views/d2d_stripe_typ.lib
7379b17d3421902011459bcb3c9c9534b6a349afaaab1943f1a24291f1ed88a7  d2d_stripe/views/d2d_stripe_fast.lib
d3e90a393dda9f828c790570001163f2227a9746071ccae42b681bfa76eb46cd  d2d_stripe/views/d2d_stripe.lef
