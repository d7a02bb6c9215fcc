=============
Rolleston-DLP
=============

- `Rolleston-DLP Specification <specification.rst>`_
- `Rolleston-DLP Interface <interface.rst>`_
- `Rolleston-DLP Protocol Models <protocol_models.rst>`_
- `Rolleston-DLP Integration Notes <integration.rst>`_
- `Rolleston-DLP Verification Plan <verification.rst>`_
- `Rolleston-DLP Design Review <design_review.rst>`_
- `Rolleston-DLP Power Figures, Run r20 <power_figures.rst>`_ (generated)
- `Rolleston-DLP Power Figures, Run r23 <power_figures_r23.rst>`_ (generated)
- `Rolleston-DLP Clock Gates <power_gates.rst>`_ (generated)
