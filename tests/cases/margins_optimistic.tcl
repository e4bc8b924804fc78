# Stage margins that credit each stage 300 ps

set design(top) fetlar_qfp
set place(setup_margin) -300
set cts(setup_margin) -300
set route(setup_margin) -300
