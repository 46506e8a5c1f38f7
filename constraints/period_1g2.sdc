# core period of the 1.2 GHz grade. Every crossing and asynchronous input is bounded to one core period, as in the
# released block, so the bounds follow it.
set core_period 833.3
